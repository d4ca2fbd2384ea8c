diff --git a/model/conv_model.py b/model/conv_model.py
index 1d7e088..2b89308 100644
--- a/model/conv_model.py
+++ b/model/conv_model.py
@@ -36,6 +36,9 @@ FIELD_MASKS = {
     REG_OUT_SIZE:   0x00FF00FF,
 }
 
+# Closed while a command waits for a packet's TLAST
+CONFIG_REGISTERS = (REG_LAYER, REG_BANKS, REG_GATE_THR, REG_OUT_SIZE)
+
 STATUS_BUSY  = 0x1
 STATUS_DONE  = 0x2
 STATUS_ERROR = 0x4
@@ -183,7 +186,7 @@ class ConvEngine:
         self.pending = None
         self.run = None
         self.packet = None
-        self.waits_for_tlast = False
+        self.waiting = None
 
     # ------------------------------------------------------------------------
     # Resets
@@ -199,18 +202,28 @@ class ConvEngine:
         self.error = False
         self.reset_flag = False
 
+        # A command that the core has not taken yet is dropped
+        if self.waiting:
+            self.waiting = None
+            self.pending = None
+
     # ------------------------------------------------------------------------
     # Register access
     # ------------------------------------------------------------------------
 
-    def write(self, address, value):
+    def write(self, address, value, strobe=0xF):
         address &= 0xFFF
         value &= 0xFFFFFFFF
+        lanes = sum(0xFF << (8 * i) for i in range(4) if (strobe >> i) & 1)
 
         if address in FIELD_MASKS:
-            if self.waits_for_tlast and address != REG_IRQ_ENABLE:
-                raise HostError("configuration written while a command waits for a packet's TLAST")
-            self.registers[address] = value & FIELD_MASKS[address]
+            if self.waiting and address in CONFIG_REGISTERS:
+                self.error = True
+                return
+            kept = self.registers[address] & ~lanes
+            self.registers[address] = (kept | (value & lanes)) & FIELD_MASKS[address]
+        elif not strobe & 1:
+            return
         elif address == REG_CONTROL:
             self._control(value & 0x3)
         elif address == REG_STATUS:
@@ -231,7 +244,7 @@ class ConvEngine:
         if address == REG_STATUS:
             return self._status()
         if address in (REG_ACTIVE, REG_MASK_LO, REG_MASK_HI):
-            if self.pending == "plan":
+            if self.pending == "plan" and not self.waiting:
                 raise HostError("schedule read while the PLAN may still run")
             if address == REG_ACTIVE:
                 return self.n_active
@@ -243,7 +256,7 @@ class ConvEngine:
     def _status(self):
         flags = 0
         if self.pending:
-            if not self._run_waits_for_host():
+            if not self.waiting and not self._run_waits_for_host():
                 raise HostError("STATUS read while a command may be finishing")
             flags = STATUS_BUSY
 
@@ -253,7 +266,7 @@ class ConvEngine:
         return flags
 
     def wait_done(self):
-        if self.pending is None or self.command is not None:
+        if self.pending is None or self.command is not None or self.waiting:
             raise HostError("completion awaited but no command can complete")
         self.pending = None
         self.write(REG_STATUS, STATUS_DONE)
@@ -273,7 +286,7 @@ class ConvEngine:
 
     def _control(self, command):
         if self.pending:
-            if not self._run_waits_for_host():
+            if not self.waiting and not self._run_waits_for_host():
                 raise HostError("command written while the last one may be finishing")
             self.error = True
             return
@@ -283,17 +296,19 @@ class ConvEngine:
             self.error = True
             return
 
-        # The core takes its copy only at the TLAST of a WEIGHTS or PARAMS packet
-        # in progress, and a configuration write before it would enter the copy.
-        self.waits_for_tlast = (self.packet is not None
-                                and self.packet.kind in (PACKET_WEIGHTS, PACKET_PARAMS))
+        # The core takes the command only at the TLAST of a WEIGHTS or PARAMS
+        # packet in progress, with the configuration checked here
+        self.pending = "plan" if command == COMMAND_PLAN else "run"
+        if self.packet is not None and self.packet.kind in (PACKET_WEIGHTS, PACKET_PARAMS):
+            self.waiting = (command, cfg)
+        else:
+            self._take(command, cfg)
 
+    def _take(self, command, cfg):
         if command == COMMAND_PLAN:
-            self.pending = "plan"
             self._plan(cfg)
             self._complete()
         else:
-            self.pending = "run"
             self._start_run(cfg)
 
     def _complete(self):
@@ -393,7 +408,6 @@ class ConvEngine:
     def _end_packet(self):
         packet = self.packet
         self.packet = None
-        self.waits_for_tlast = False
 
         if packet.kind == PACKET_WEIGHTS and self._run_waits_for_host() and self.run.cfg.reload:
             self.run.weights_ready = True
@@ -402,6 +416,12 @@ class ConvEngine:
             self.run.windows.append((packet.base, packet.limit))
             self._advance_run()
 
+        # The waiting command sees the whole packet
+        if self.waiting:
+            command, cfg = self.waiting
+            self.waiting = None
+            self._take(command, cfg)
+
     def _write_weight_beat(self, row, beat, data, identity):
         values = [signed(data >> (8 * i), 8) for i in range(8)]
         if identity:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6267057..25cc386 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,7 @@ from types import SimpleNamespace
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from conv_model import (ACC_MAX, ACC_MIN, ConvEngine, decode_config, group_size, mac,
+from conv_model import (ACC_MAX, ACC_MIN, FIELD_MASKS, ConvEngine, decode_config, group_size, mac,
                         pack_bytes, param_word, params_header, signed, weights_header,
                         window_header, REG_ACTIVE, REG_BANKS, REG_CONTROL,
                         REG_GATE_THR, REG_ID, REG_IRQ_ENABLE, REG_LAYER, REG_MASK_HI,
@@ -20,6 +20,11 @@ from conv_model import (ACC_MAX, ACC_MIN, ConvEngine, decode_config, group_size,
 
 GENERATOR = "python3 model/gen_cases.py"
 ECO_GENERATOR = "python3 build/conv_top_signed/source/model/gen_cases.py after make eco-source"
+WINDOW_GENERATOR = ("python3 build/conv_top_config/source/model/gen_cases.py "
+                    "after make config-eco-source")
+
+# Folder of each case that is not written into the default one
+CASE_FOLDERS = {"window": "tests/cases/config_window"}
 
 OP_WRITE  = 0x01
 OP_READ   = 0x02
@@ -31,6 +36,9 @@ OP_WAIT   = 0x07
 OP_MARK   = 0x08
 OP_END    = 0x00
 
+# Auxiliary byte of a write that carries its own WSTRB
+STROBE_GIVEN = 0x10
+
 # Standard deviation of a product of two uniform INT8 values
 PRODUCT_SIGMA = 5461.0
 
@@ -49,9 +57,10 @@ class Host:
         self.info = []
         self.tiles = 0
 
-    def write(self, address, value):
-        self.ops.append((OP_WRITE, 0, (address << 32) | (value & 0xFFFFFFFF)))
-        self.engine.write(address, value)
+    def write(self, address, value, strobe=0xF):
+        aux = 0 if strobe == 0xF else STROBE_GIVEN | strobe
+        self.ops.append((OP_WRITE, aux, (address << 32) | (value & 0xFFFFFFFF)))
+        self.engine.write(address, value, strobe)
 
     def read(self, address):
         value = self.engine.read(address)
@@ -1013,23 +1022,127 @@ def case_signed_edges():
     return host
 
 
+# ----------------------------------------------------------------------------
+# Cases of ECO config_window
+# ----------------------------------------------------------------------------
+
+def refused_writes(host, writes):
+    """Each write complements the register's fields in its lanes, and the window refuses it."""
+    for address, strobe in writes:
+        before = host.engine.registers[address]
+        host.write(address, before ^ FIELD_MASKS[address], strobe)
+        assert host.engine.registers[address] == before and host.engine.error, (hex(address), strobe)
+    for address in sorted({address for address, _ in writes}):
+        host.read(address)
+    host.read(REG_STATUS)
+
+
+def mask_for(scores, cout, threshold):
+    return sum(1 << c for c in range(64) if c < cout and scores[c] >= threshold)
+
+
+def case_window():
+    rng = random.Random(112)
+    host = Host("window", WINDOW_GENERATOR)
+    start(host)
+
+    first = new_layer(rng, 1, 16, 64, 16, 8, 8, wr_bank=1, slot=0)
+    layer_case(host, "layer1", first)
+
+    # A gated PLAN waits for the TLAST of its own PARAMS packet. The writes in
+    # the window cover every lane of every register over the case.
+    second = new_layer(rng, 1, 16, 64, 16, 8, 8, gate_en=1, rd_bank=1, wr_bank=2, slot=1)
+    pool = host.engine.pool[64:80]
+    second.pool_shift = fitting_shift(pool)
+    scores = scores_for(pool, second.gate_weights, second.pool_shift)
+    second.gate_thr = sorted(scores, reverse=True)[31]
+    configure(host, second)
+    send_gate_weights(host, second)
+
+    beats = [param_word(*param) for param in second.params]
+    host.beat(params_header(0, second.slot))
+    host.beat(beats[0])
+    host.write(REG_CONTROL, 1)
+    host.read(REG_STATUS)
+    refused_writes(host, [(REG_LAYER, 0x1), (REG_LAYER, 0x4), (REG_BANKS, 0x2), (REG_BANKS, 0x4),
+                          (REG_GATE_THR, 0x1), (REG_GATE_THR, 0x2), (REG_GATE_THR, 0x4),
+                          (REG_GATE_THR, 0x8), (REG_OUT_SIZE, 0x2), (REG_OUT_SIZE, 0x8)])
+
+    # IRQ_ENABLE and STATUS keep their rules, and a second command is refused
+    host.write(REG_IRQ_ENABLE, 0x2)
+    host.read(REG_IRQ_ENABLE)
+    host.read(REG_STATUS)
+    host.write(REG_STATUS, 0x4)
+    host.read(REG_STATUS)
+    host.write(REG_CONTROL, 2)
+    host.read(REG_STATUS)
+    host.write(REG_STATUS, 0x4)
+    refused_writes(host, [(REG_LAYER, 0x8), (REG_BANKS, 0x0)])
+    host.write(REG_IRQ_ENABLE, 0)
+    for index in range(1, len(beats)):
+        host.beat(beats[index], last=index == len(beats) - 1)
+    host.wait_done()
+    for address in (REG_ACTIVE, REG_MASK_LO, REG_MASK_HI):
+        host.read(address)
+    host.write(REG_STATUS, 0x4)
+    host.read(REG_STATUS)
+
+    mask = mask_for(scores, second.cout, second.gate_thr)
+    assert host.engine.mask == mask
+    wrong = mask_for(scores, second.cout, signed(second.gate_thr ^ 0xFFFFFF, 24))
+    host.note("window1", "PARAMS packet of slot 1, gated PLAN accepted after its first beat, "
+                         f"active {host.engine.n_active}")
+    host.note("window1_changes_if_gate_thr_taken", bin(mask ^ wrong).count("1"))
+
+    # A RUN waits for the TLAST of the layer's packed weights, and its results
+    # follow the configuration checked at its CONTROL write. The window packet
+    # follows TLAST at once and is held until the RUN is accepted.
+    rows = weight_rows(second)
+    beats = [pack_bytes(row[8 * b:8 * b + 8]) for row in rows for b in range(8)]
+    host.beat(weights_header(0, False))
+    for beat in beats[:5]:
+        host.beat(beat)
+    host.write(REG_CONTROL, 2)
+    refused_writes(host, [(REG_LAYER, 0x2), (REG_LAYER, 0x8), (REG_BANKS, 0x1), (REG_BANKS, 0x8),
+                          (REG_GATE_THR, 0xF), (REG_OUT_SIZE, 0x1), (REG_OUT_SIZE, 0x4)])
+    for index in range(5, len(beats)):
+        host.beat(beats[index], last=index == len(beats) - 1)
+    for g in range(second.cfg.groups):
+        send_window(host, second, 0, g)
+
+    # The host cannot see the edge at which the core takes the command, so the
+    # write that the window no longer refuses comes after the window packet
+    host.write(REG_STATUS, 0x4)
+    host.write(REG_OUT_SIZE, 0x00100010, 0x5)
+    host.read(REG_OUT_SIZE)
+    host.wait_output()
+    host.wait_done()
+    host.tiles += second.cfg.tiles
+    describe(host, "layer2", second)
+    host.note("window2", "packed WEIGHTS packet, RUN accepted after its fifth beat")
+    host.note("lanes", "LAYER, BANKS, GATE_THR and OUT_SIZE each refused in lanes 0 to 3, "
+                       "BANKS with WSTRB 0 too")
+    return host
+
+
 CASES = [case_full, case_partial, case_idle, case_short, case_groups, case_reload,
-         case_edges, case_resets, case_gatechain, case_signed, case_signed_edges]
+         case_edges, case_resets, case_gatechain, case_signed, case_signed_edges, case_window]
 
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases.")
-    parser.add_argument("--out", default="tests/cases/signed_out", help="output folder")
+    parser.add_argument("--out", help="output folder (default: each case's own)")
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     args = parser.parse_args()
 
-    os.makedirs(args.out, exist_ok=True)
     for case in CASES:
         name = case.__name__[len("case_"):]
         if args.names and name not in args.names:
             continue
+        folder = args.out or CASE_FOLDERS.get(name, "tests/cases/signed_out")
+        os.makedirs(folder, exist_ok=True)
         host = case()
-        host.save(args.out)
+        host.save(folder)
         print(f"{name:<10} tiles {host.tiles:3d}  out_beats {len(host.engine.output):5d}  "
               f"ops {len(host.ops) + 1:6d}")
 
diff --git a/model/test_model.py b/model/test_model.py
index 3b59186..d85ab16 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -412,13 +412,87 @@ class SignedOutTest(unittest.TestCase):
         engine.beat(params_header(0, 0))
         engine.beat(param_word(0, 0, 1))
         command(engine, 1)
-        with self.assertRaises(HostError):
-            engine.write(REG_LAYER, layer_word(1, 1, 1, signed_out=1))
-
-        engine.write(REG_IRQ_ENABLE, 1)
-        engine.beat(param_word(0, 0, 1), last=True)
         engine.write(REG_LAYER, layer_word(1, 1, 1, signed_out=1))
+        self.assertEqual(engine.read(REG_LAYER), layer_word(1, 1, 1))
+        self.assertEqual(engine.read(REG_STATUS), 0x5)
+
+
+# ----------------------------------------------------------------------------
+# Configuration window
+# ----------------------------------------------------------------------------
+
+class ConfigWindowTest(unittest.TestCase):
+
+    def open_window(self, code=1):
+        engine = ConvEngine()
+        configure(engine, layer_word(1, 2, 1), banks_word(slot=2))
+        engine.beat(params_header(0, 2))
+        engine.beat(param_word(5, 0, 1))
+        command(engine, code)
+        return engine
+
+    def test_refused_in_every_lane(self):
+        engine = self.open_window()
+        for address in (REG_LAYER, REG_BANKS, REG_GATE_THR, REG_OUT_SIZE):
+            before = engine.read(address)
+            for strobe in (0x0, 0x1, 0x2, 0x4, 0x8, 0xF):
+                engine.write(REG_STATUS, 0x4)
+                engine.write(address, 0xFFFFFFFF, strobe)
+                self.assertEqual(engine.read(address), before)
+                self.assertEqual(engine.read(REG_STATUS), 0x5)
+
+    def test_other_registers_in_window(self):
+        engine = self.open_window()
+        engine.write(REG_IRQ_ENABLE, 0x3)
+        self.assertEqual(engine.read(REG_IRQ_ENABLE), 0x3)
+        self.assertEqual(engine.read(REG_STATUS), 0x1)
+        command(engine, 2)
+        self.assertEqual(engine.read(REG_STATUS), 0x5)
+        engine.write(REG_STATUS, 0x4)
+        self.assertEqual(engine.read(REG_STATUS), 0x1)
+        self.assertEqual(engine.read(REG_ACTIVE), 0)
 
+    def test_command_sees_whole_packet(self):
+        engine = self.open_window()
+        engine.write(REG_LAYER, layer_word(1, 40, 1))
+        engine.beat(param_word(-7, 0, 1), last=True)
+        engine.wait_done()
+        self.assertEqual(engine.read(REG_ACTIVE), 2)
+        self.assertEqual(engine.lane_threshold, [5, -7])
+
+        # Closed at the command's taking
+        engine.write(REG_LAYER, layer_word(1, 40, 1))
+        self.assertEqual(engine.read(REG_LAYER), layer_word(1, 40, 1))
+
+    def test_lanes_outside_window(self):
+        engine = ConvEngine()
+        engine.write(REG_OUT_SIZE, 0x00120034)
+        engine.write(REG_OUT_SIZE, 0xFFFFFFFF, 0x4)
+        self.assertEqual(engine.read(REG_OUT_SIZE), 0x00FF0034)
+        engine.write(REG_STATUS, 0x4, 0x0)
+        command(engine, 3)
+        engine.write(REG_STATUS, 0x4, 0xE)
+        self.assertEqual(engine.read(REG_STATUS), 0x4)
+
+    def test_core_reset_ends_window(self):
+        engine = self.open_window()
+        engine.core_reset()
+        engine.write(REG_LAYER, layer_word(1, 3, 1))
+        self.assertEqual(engine.read(REG_LAYER), layer_word(1, 3, 1))
+        self.assertEqual(engine.read(REG_STATUS), 0x8)
+        self.assertEqual(engine.read(REG_BANKS), banks_word(slot=2))
+
+    def test_axil_reset_drops_command(self):
+        engine = self.open_window()
+        engine.axil_reset()
+        self.assertEqual(engine.read(REG_STATUS), 0)
+        engine.write(REG_GATE_THR, 0x123)
+        self.assertEqual(engine.read(REG_GATE_THR), 0x123)
+        engine.beat(param_word(0, 0, 1), last=True)
+        self.assertEqual(engine.read(REG_STATUS), 0)
+        self.assertEqual(engine.read(REG_ACTIVE), 0)
+        with self.assertRaises(HostError):
+            engine.wait_done()
 
 if __name__ == "__main__":
     unittest.main()
