diff --git a/model/conv_model.py b/model/conv_model.py
index c64c9a4..1d7e088 100644
--- a/model/conv_model.py
+++ b/model/conv_model.py
@@ -30,7 +30,7 @@ ID_VALUE = 0x434E5601
 # Implemented bits of the read-write registers
 FIELD_MASKS = {
     REG_IRQ_ENABLE: 0x00000003,
-    REG_LAYER:      0x033F7F7F,
+    REG_LAYER:      0x073F7F7F,
     REG_BANKS:      0x001F0333,
     REG_GATE_THR:   0x00FFFFFF,
     REG_OUT_SIZE:   0x00FF00FF,
@@ -84,13 +84,14 @@ def mac(acc, weights, acts):
     return acc
 
 
-def requantize(total, param):
+def requantize(total, param, signed_out=False):
     scale = param & 0xFFFF
     shift = (param >> 16) & 0x1F
     rounding = (1 << (shift - 1)) if shift else 0
     product = signed(total * scale + rounding, 41)
     value = product >> shift
-    return 0 if value < 0 else min(value, 127)
+    low = -128 if signed_out else 0
+    return max(low, min(value, 127))
 
 
 def decode_config(layer, banks, gate_thr, out_size):
@@ -100,6 +101,7 @@ def decode_config(layer, banks, gate_thr, out_size):
         group=(layer >> 16) & 0x3F,
         k3=(layer >> 24) & 1,
         gate_en=(layer >> 25) & 1,
+        signed_out=(layer >> 26) & 1,
         param_slot=banks & 0x3,
         pool_rd_bank=(banks >> 4) & 0x3,
         pool_wr_bank=(banks >> 8) & 0x3,
@@ -181,6 +183,7 @@ class ConvEngine:
         self.pending = None
         self.run = None
         self.packet = None
+        self.waits_for_tlast = False
 
     # ------------------------------------------------------------------------
     # Resets
@@ -205,6 +208,8 @@ class ConvEngine:
         value &= 0xFFFFFFFF
 
         if address in FIELD_MASKS:
+            if self.waits_for_tlast and address != REG_IRQ_ENABLE:
+                raise HostError("configuration written while a command waits for a packet's TLAST")
             self.registers[address] = value & FIELD_MASKS[address]
         elif address == REG_CONTROL:
             self._control(value & 0x3)
@@ -278,6 +283,11 @@ class ConvEngine:
             self.error = True
             return
 
+        # The core takes its copy only at the TLAST of a WEIGHTS or PARAMS packet
+        # in progress, and a configuration write before it would enter the copy.
+        self.waits_for_tlast = (self.packet is not None
+                                and self.packet.kind in (PACKET_WEIGHTS, PACKET_PARAMS))
+
         if command == COMMAND_PLAN:
             self.pending = "plan"
             self._plan(cfg)
@@ -383,6 +393,7 @@ class ConvEngine:
     def _end_packet(self):
         packet = self.packet
         self.packet = None
+        self.waits_for_tlast = False
 
         if packet.kind == PACKET_WEIGHTS and self._run_waits_for_host() and self.run.cfg.reload:
             self.run.weights_ready = True
@@ -545,7 +556,7 @@ class ConvEngine:
                 self._pool_update(results)
 
             for b in range(8):
-                data = sum(results[8 * b + i] << (8 * i) for i in range(8))
+                data = sum((results[8 * b + i] & 0xFF) << (8 * i) for i in range(8))
                 last = p == PIXELS - 1 and b == 7
                 self.output.append((last, data))
 
@@ -555,12 +566,14 @@ class ConvEngine:
         param = self.params[self.run.cfg.param_slot * 64 + channel]
         if param is None:
             raise HostError("parameters of an active channel never written")
-        return requantize(sums[lane], param)
+        return requantize(sums[lane], param, self.run.cfg.signed_out)
 
     def _pool_update(self, results):
         run = self.run
         bank = run.cfg.pool_wr_bank * 64
+
+        # A negative result of a signed RUN adds 0, as an unsigned RUN would
         for channel, value in enumerate(results):
             old = 0 if run.first_update else self.pool[bank + channel]
-            self.pool[bank + channel] = (old + value) & 0xFFFFFFFF
+            self.pool[bank + channel] = (old + max(0, value)) & 0xFFFFFFFF
         run.first_update = False
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 04f52af..6267057 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,12 +13,13 @@ from types import SimpleNamespace
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from conv_model import (ACC_MAX, ACC_MIN, ConvEngine, decode_config, group_size, mac,
-                        pack_bytes, param_word, params_header, weights_header,
+                        pack_bytes, param_word, params_header, signed, weights_header,
                         window_header, REG_ACTIVE, REG_BANKS, REG_CONTROL,
                         REG_GATE_THR, REG_ID, REG_IRQ_ENABLE, REG_LAYER, REG_MASK_HI,
                         REG_MASK_LO, REG_OUT_SIZE, REG_STATUS)
 
 GENERATOR = "python3 model/gen_cases.py"
+ECO_GENERATOR = "python3 build/conv_top_signed/source/model/gen_cases.py after make eco-source"
 
 OP_WRITE  = 0x01
 OP_READ   = 0x02
@@ -40,8 +41,9 @@ PRODUCT_SIGMA = 5461.0
 
 class Host:
 
-    def __init__(self, name):
+    def __init__(self, name, generator=GENERATOR):
         self.name = name
+        self.generator = generator
         self.engine = ConvEngine()
         self.ops = []
         self.info = []
@@ -84,7 +86,7 @@ class Host:
         self.info.append((key, value))
 
     def save(self, directory):
-        header = f"Generated by {GENERATOR} from the reference model, do not edit"
+        header = f"Generated by {self.generator} from the reference model, do not edit"
         base = os.path.join(directory, self.name)
 
         with open(base + ".in.hex", "w") as stream:
@@ -119,7 +121,7 @@ def int8(rng):
 def new_layer(rng, kernel, cin, cout, group, out_w, out_h, **fields):
     layer = SimpleNamespace(kernel=kernel, cin=cin, cout=cout, group=group,
                             out_w=out_w, out_h=out_h, gate_en=0, gate_thr=0,
-                            slot=0, rd_bank=0, wr_bank=0, pool_shift=0)
+                            slot=0, rd_bank=0, wr_bank=0, pool_shift=0, signed_out=0)
     layer.__dict__.update(fields)
     layer.cfg = decode_config(*registers(layer))
     taps = kernel * kernel
@@ -134,7 +136,8 @@ def new_layer(rng, kernel, cin, cout, group, out_w, out_h, **fields):
 
 def registers(layer):
     layer_word = (layer.cin | (layer.cout << 8) | (layer.group << 16)
-                  | (int(layer.kernel == 3) << 24) | (layer.gate_en << 25))
+                  | (int(layer.kernel == 3) << 24) | (layer.gate_en << 25)
+                  | (layer.signed_out << 26))
     banks = (layer.slot | (layer.rd_bank << 4) | (layer.wr_bank << 8)
              | (layer.pool_shift << 16))
     out_size = layer.out_w | (layer.out_h << 16)
@@ -293,7 +296,7 @@ def plan(host, during=None):
     host.read(REG_MASK_HI)
 
 
-def run(host, layer, holes=None, extra=None, after_windows=None):
+def run(host, layer, holes=None, extra=None, after_windows=None, after_window=None):
     cfg = layer.cfg
     host.write(REG_CONTROL, 2)
 
@@ -303,6 +306,8 @@ def run(host, layer, holes=None, extra=None, after_windows=None):
                 send_rows(host, 0, weight_rows(layer, g), identity=False)
             send_window(host, layer, tile, g, (holes or {}).get((tile, g), ()),
                         (extra or {}).get((tile, g), 0))
+            if after_window and (tile, g) in after_window:
+                after_window[tile, g]()
 
     if after_windows:
         after_windows()
@@ -327,9 +332,10 @@ def describe(host, key, layer):
     cfg = layer.cfg
     mode = "reload" if cfg.reload else "resident"
     gate = f"gate on bank {layer.rd_bank}" if layer.gate_en else "gate off"
+    output = " signed" if layer.signed_out else ""
     host.note(key, f"{layer.kernel}x{layer.kernel} cin {layer.cin} cout {layer.cout} "
                    f"group {layer.group} out {layer.out_w}x{layer.out_h} tiles {cfg.tiles} "
-                   f"{mode} {gate} active {host.engine.n_active}")
+                   f"{mode} {gate} active {host.engine.n_active}{output}")
 
 
 def plan_only(host, key, layer):
@@ -428,7 +434,7 @@ def continue_figures(host, tiles, lanes):
 
 
 def case_idle():
-    host = Host("idle")
+    host = Host("idle", ECO_GENERATOR)
     start(host)
 
     # Reset values
@@ -776,13 +782,244 @@ def separating_threshold(rng, pool, wrong, layer):
     return best[1], best[0]
 
 
+# ----------------------------------------------------------------------------
+# Cases of ECO signed_out
+# ----------------------------------------------------------------------------
+
+def positive_map(rng, layer):
+    value = feature_map(rng, layer)
+    return lambda y, x, c: min(127, abs(value(y, x, c)))
+
+
+def one_sign(rng, layer, channels, sign):
+    """Weights of one sign, so that on a non-negative map every sum keeps it."""
+    taps = layer.kernel ** 2
+    for channel in channels:
+        layer.weights[channel] = [[sign * rng.randint(1, 127) for _ in range(layer.cin)]
+                                  for _ in range(taps)]
+
+
+def result_rows(beats):
+    """Signed results of each pixel, by channel."""
+    rows = []
+    for first in range(0, len(beats), 8):
+        row = []
+        for _, data in beats[first:first + 8]:
+            row += [signed(data >> (8 * i), 8) for i in range(8)]
+        rows.append(row)
+    return rows
+
+
+def inside_rows(layer, beats):
+    cfg = layer.cfg
+    rows = result_rows(beats)
+    inside = []
+    for index, row in enumerate(rows):
+        tile_y, tile_x = divmod(index // 64, cfg.tiles_x)
+        y, x = divmod(index % 64, 8)
+        if 8 * tile_x + x < cfg.out_w and 8 * tile_y + y < cfg.out_h:
+            inside.append(row)
+    return inside
+
+
+def check_signed(host, key, layer, beats):
+    """Active channels reach both limits, zero and other negatives, and inactive ones give 0."""
+    mask = host.engine.mask
+    active = [c for c in range(64) if (mask >> c) & 1]
+    rows = result_rows(beats)
+    values = [row[c] for row in rows for c in active]
+    others = {row[c] for row in rows for c in range(64) if c not in active}
+
+    assert others <= {0}, others
+    counts = [values.count(-128), sum(-128 < v < 0 for v in values), values.count(0),
+              values.count(127)]
+    assert all(counts), counts
+    host.note(f"{key}_results", "on active channels -128 x{}, -127..-1 x{}, 0 x{}, 127 x{}"
+                                .format(*counts))
+
+
+def faulty_pools(layer, beats):
+    """Pooled sums of a signed RUN if every result were added, if its byte were added
+    unsigned, and if the first update wrote the result as it is."""
+    rows = inside_rows(layer, beats)
+    added = [sum(row[c] for row in rows) & 0xFFFFFFFF for c in range(64)]
+    as_byte = [sum(row[c] & 0xFF for row in rows) for c in range(64)]
+    first = [(rows[0][c] + sum(max(0, row[c]) for row in rows[1:])) & 0xFFFFFFFF
+             for c in range(64)]
+    return [added, as_byte, first]
+
+
+def separating_gate(rng, pool, faulty, layer):
+    """Gate threshold at which every faulty pooled sum changes the mask most."""
+    best = None
+    for _ in range(50):
+        scores = scores_for(pool, layer.gate_weights, layer.pool_shift)
+        wrong = [scores_for(other[:layer.cin], layer.gate_weights, layer.pool_shift)
+                 for other in faulty]
+        for threshold in sorted(scores)[20:44]:
+            changed = min(sum((a >= threshold) != (b >= threshold) for a, b in zip(scores, other))
+                          for other in wrong)
+            if best is None or changed > best[0]:
+                best = (changed, threshold, layer.gate_weights)
+        if best[0] >= 8:
+            break
+        layer.gate_weights = [[int8(rng) for _ in range(64)] for _ in range(layer.cin)]
+
+    layer.gate_weights = best[2]
+    assert best[0] >= 4, best[0]
+    return best[1], best[0]
+
+
+def case_signed():
+    rng = random.Random(110)
+    host = Host("signed", ECO_GENERATOR)
+    start(host)
+    host.write(REG_LAYER, 1 << 26)
+    host.read(REG_LAYER)
+
+    first = new_layer(rng, 1, 8, 64, 8, 8, 8, wr_bank=0, slot=0)
+    layer_case(host, "layer1", first)
+
+    # Gated, signed, two groups and two tiles on a non-negative map. Four active
+    # channels only subtract and four only add, one has a zero scale.
+    second = new_layer(rng, 1, 16, 64, 8, 16, 8, gate_en=1, rd_bank=0, wr_bank=1, slot=1,
+                       signed_out=1)
+    second.windows = cut_windows(second, positive_map(rng, second))
+    second.pool_shift = fitting_shift(host.engine.pool[0:16])
+    scores = scores_for(host.engine.pool[0:16], second.gate_weights, second.pool_shift)
+    second.gate_thr = sorted(scores, reverse=True)[39]
+    active = [c for c in range(64) if scores[c] >= second.gate_thr]
+    assert max(active) >= len(active), "no inactive channel below an active one"
+    one_sign(rng, second, active[1::10], -1)
+    one_sign(rng, second, active[3::10], 1)
+    second.params[active[5]][1:] = [0, 0]
+
+    # The RUN keeps its own copy when LAYER changes under it
+    def unsigned_register():
+        host.write(REG_LAYER, 0x010A2105)
+        host.read(REG_LAYER)
+
+    prepare(host, second)
+    run(host, second, after_window={(0, 0): unsigned_register})
+    host.read(REG_LAYER)
+    describe(host, "layer2", second)
+    check_signed(host, "layer2", second, host.engine.output[-1024:])
+    host.note("layer2_rewrite", "LAYER 0x010A2105 (unsigned, cin 5, cout 33, group 10, 3x3, "
+                                "gate off) after the first window")
+
+    # Unsigned after signed, gated on the bank that the signed RUN wrote. The
+    # LAYER write that sets signed_out during the RUN is taken by the next RUN.
+    third = new_layer(rng, 1, 64, 64, 32, 8, 8, gate_en=1, rd_bank=1, wr_bank=2, slot=2)
+    pool = host.engine.pool[64:128]
+    third.pool_shift = fitting_shift(pool)
+    faulty = faulty_pools(second, host.engine.output[-1024:])
+    third.gate_thr, changed = separating_gate(rng, pool, faulty, third)
+
+    def signed_register():
+        host.write(REG_LAYER, registers(third)[0] | (1 << 26))
+        host.read(REG_LAYER)
+
+    prepare(host, third)
+    run(host, third, after_window={(0, 0): signed_register})
+    host.read(REG_LAYER)
+    describe(host, "layer3", third)
+    host.note("layer3_gate_changes_if_faulty", changed)
+    host.note("layer3_rewrite", "signed_out set after the first window, taken by the next RUN")
+
+    third.signed_out = 1
+    run(host, third)
+    describe(host, "layer3_again", third)
+    check_signed(host, "layer3_again", third, host.engine.output[-512:])
+
+    # Signed, then a gated PLAN on its bank
+    fourth = new_layer(rng, 3, 8, 48, 8, 8, 8, wr_bank=3, slot=3, signed_out=1)
+    fourth.windows = cut_windows(fourth, positive_map(rng, fourth))
+    one_sign(rng, fourth, range(0, 48, 7), -1)
+    one_sign(rng, fourth, range(2, 48, 7), 1)
+    layer_case(host, "layer4", fourth)
+    check_signed(host, "layer4", fourth, host.engine.output[-512:])
+
+    fifth = new_layer(rng, 1, 48, 64, 16, 8, 8, gate_en=1, rd_bank=3, slot=0)
+    pool = host.engine.pool[192:240]
+    fifth.pool_shift = fitting_shift(pool)
+    faulty = faulty_pools(fourth, host.engine.output[-512:])
+    fifth.gate_thr, changed = separating_gate(rng, pool, faulty, fifth)
+    plan_only(host, "layer5", fifth)
+    host.note("layer5_gate_changes_if_faulty", changed)
+    return host
+
+
+def case_signed_edges():
+    rng = random.Random(111)
+    host = Host("signed_edges", ECO_GENERATOR)
+    start(host)
+
+    # One tap a pixel: every channel's sum is weight times the pixel's byte
+    layer = new_layer(rng, 1, 1, 60, 1, 8, 8, wr_bank=0, slot=0, signed_out=1)
+    values = [-128, -127, -126, -65, -64, -63, -2, -1, 0, 1, 2, 63, 64, 65, 126, 127]
+    values += [int8(rng) for _ in range(64 - len(values))]
+    window = layer.windows[0, 0]
+    for p, value in enumerate(values):
+        window[(p // 8) * 10 + p % 8] = value
+
+    # Channel: weight, then {shift field, scale}
+    edges = [(1, 0, 1), (-1, 0, 1), (2, 0, 1), (1, 1, 3), (-128, 0, 65535), (-128, 31, 65535),
+             (1, 0, 0), (1, 0xE1, 1), (-1, 2, 255), (127, 7, 129)]
+    for channel, (weight, shift, scale) in enumerate(edges):
+        layer.weights[channel] = [[weight]]
+        layer.params[channel][1:] = [shift, scale]
+
+    def unsigned_register():
+        host.write(REG_LAYER, 0x0201073F)
+        host.read(REG_LAYER)
+
+    prepare(host, layer)
+    run(host, layer, after_window={(0, 0): unsigned_register})
+    describe(host, "layer1", layer)
+    check_signed(host, "layer1", layer, host.engine.output[-512:])
+
+    # The same sums unsigned, then signed again into a bank read by a gated PLAN
+    layer.signed_out = 0
+    configure(host, layer)
+    host.read(REG_LAYER)
+    run(host, layer)
+    describe(host, "layer2", layer)
+
+    layer.signed_out = 1
+    layer.out_w, layer.out_h, layer.wr_bank = 5, 3, 2
+    layer.cfg = decode_config(*registers(layer))
+    configure(host, layer)
+    run(host, layer)
+    describe(host, "layer3", layer)
+    check_signed(host, "layer3", layer, host.engine.output[-512:])
+
+    gate = new_layer(rng, 1, 60, 64, 20, 8, 8, gate_en=1, rd_bank=2, slot=1)
+    pool = host.engine.pool[128:188]
+    gate.pool_shift = fitting_shift(pool)
+    faulty = faulty_pools(layer, host.engine.output[-512:])
+    gate.gate_thr, changed = separating_gate(rng, pool, faulty, gate)
+    plan_only(host, "layer4", gate)
+    host.note("layer4_gate_changes_if_faulty", changed)
+
+    # A single output channel is a valid layer
+    layer.cout, layer.out_w, layer.out_h, layer.wr_bank = 1, 8, 8, 3
+    layer.cfg = decode_config(*registers(layer))
+    prepare(host, layer, params_sent=True)
+    run(host, layer)
+    describe(host, "layer5", layer)
+    check_signed(host, "layer5", layer, host.engine.output[-512:])
+    host.note("layers_1_to_3", "one window of chosen bytes with weights and scales at the "
+                               "clamp limits, run signed, unsigned and signed on a 5x3 map")
+    return host
+
+
 CASES = [case_full, case_partial, case_idle, case_short, case_groups, case_reload,
-         case_edges, case_resets, case_gatechain]
+         case_edges, case_resets, case_gatechain, case_signed, case_signed_edges]
 
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases.")
-    parser.add_argument("--out", default="tests/cases", help="output folder")
+    parser.add_argument("--out", default="tests/cases/signed_out", help="output folder")
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     args = parser.parse_args()
 
diff --git a/model/test_model.py b/model/test_model.py
index dc16315..3b59186 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,8 +12,8 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from conv_model import (ACC_MAX, ACC_MIN, ConvEngine, HostError, mac, pack_bytes,
                         param_word, params_header, requantize, weights_header,
                         window_header, REG_ACTIVE, REG_BANKS, REG_CONTROL,
-                        REG_GATE_THR, REG_ID, REG_LAYER, REG_MASK_HI, REG_MASK_LO,
-                        REG_OUT_SIZE, REG_STATUS)
+                        REG_GATE_THR, REG_ID, REG_IRQ_ENABLE, REG_LAYER, REG_MASK_HI,
+                        REG_MASK_LO, REG_OUT_SIZE, REG_STATUS)
 
 
 # ----------------------------------------------------------------------------
@@ -27,8 +27,8 @@ def send(engine, header, beats, keeps=None):
         engine.beat(data, keep, last=index == len(beats) - 1)
 
 
-def layer_word(cin, cout, group, k3=0, gate=0):
-    return cin | (cout << 8) | (group << 16) | (k3 << 24) | (gate << 25)
+def layer_word(cin, cout, group, k3=0, gate=0, signed_out=0):
+    return cin | (cout << 8) | (group << 16) | (k3 << 24) | (gate << 25) | (signed_out << 26)
 
 
 def banks_word(slot=0, rd_bank=0, wr_bank=0, shift=0):
@@ -105,7 +105,7 @@ class RegisterTest(unittest.TestCase):
         self.assertEqual(engine.read(REG_ID), 0x434E5601)
         self.assertEqual(engine.read(REG_LAYER), 0)
         engine.write(REG_LAYER, 0xFFFFFFFF)
-        self.assertEqual(engine.read(REG_LAYER), 0x033F7F7F)
+        self.assertEqual(engine.read(REG_LAYER), 0x073F7F7F)
         engine.write(REG_BANKS, 0xFFFFFFFF)
         self.assertEqual(engine.read(REG_BANKS), 0x001F0333)
         engine.write(REG_ID, 0)
@@ -316,5 +316,109 @@ class LayerTest(unittest.TestCase):
             send(engine, weights_header(0, False), weight_rows([[1] * 64]))
 
 
+# ----------------------------------------------------------------------------
+# Signed results
+# ----------------------------------------------------------------------------
+
+class SignedOutTest(unittest.TestCase):
+
+    def test_requantize_signed(self):
+        # (-300 + 2) >> 2 = -75, and -0.5 rounds up to 0
+        self.assertEqual(requantize(-100, param_word(0, 2, 3), True), -75)
+        self.assertEqual(requantize(-2, param_word(0, 2, 1), True), 0)
+        self.assertEqual(requantize(-3, param_word(0, 2, 1), True), -1)
+        self.assertEqual(requantize(-6, param_word(0, 2, 1), True), -1)
+        self.assertEqual(requantize(-7, param_word(0, 2, 1), True), -2)
+        self.assertEqual(requantize(0, param_word(0, 0, 1), True), 0)
+        self.assertEqual(requantize(-100, param_word(0, 2, 3)), 0)
+
+    def test_requantize_signed_limits(self):
+        self.assertEqual(requantize(-127, param_word(0, 0, 1), True), -127)
+        self.assertEqual(requantize(-128, param_word(0, 0, 1), True), -128)
+        self.assertEqual(requantize(-129, param_word(0, 0, 1), True), -128)
+        self.assertEqual(requantize(-256, param_word(0, 0, 1), True), -128)
+        self.assertEqual(requantize(127, param_word(0, 0, 1), True), 127)
+        self.assertEqual(requantize(128, param_word(0, 0, 1), True), 127)
+        self.assertEqual(requantize(ACC_MIN, param_word(0, 31, 65535), True), -128)
+        self.assertEqual(requantize(ACC_MIN, param_word(0, 0, 65535), True), -128)
+        self.assertEqual(requantize(ACC_MAX, param_word(0, 31, 65535), True), 127)
+
+    def test_field(self):
+        engine = ConvEngine()
+        engine.write(REG_LAYER, 1 << 26)
+        self.assertEqual(engine.read(REG_LAYER), 0x04000000)
+        self.assertEqual(engine.config().signed_out, 1)
+        engine.write(REG_LAYER, 0xFBFFFFFF)
+        self.assertEqual(engine.config().signed_out, 0)
+
+    def signed_layer(self, out_w, rewrite=None):
+        """The small layer of LayerTest, signed, with junk in the bank it overwrites."""
+        engine = ConvEngine()
+        engine.pool[64:68] = [999, 999, 999, 999]
+        send(engine, params_header(0, 0), [param_word(0, 0, 1), param_word(0, 1, 3),
+                                           param_word(0, 0, 2)])
+        configure(engine, layer_word(2, 3, 2, signed_out=1), banks_word(wr_bank=1), out_w=out_w)
+        command(engine, 1)
+        engine.wait_done()
+
+        rows = [[2, -1, 5] + [0] * 61, [3, 4, -7] + [0] * 61]
+        send(engine, weights_header(0, False), weight_rows(rows))
+        command(engine, 2)
+        if rewrite is not None:
+            engine.write(REG_LAYER, rewrite)
+
+        window = [0] * 200
+        window[0:4] = [10, -2, 1, 1]
+        send(engine, window_header(False), window_beats(window))
+        engine.wait_done()
+        return engine
+
+    def test_signed_layer(self):
+        engine = self.signed_layer(out_w=1)
+
+        # Pixel 0: 14, (-54 + 1) >> 1 = -27, 127 and inactive 0; pixel 1: 5, 5, -4
+        self.assertEqual(beat_bytes(engine, 0), (False, [14, 0xE5, 127, 0, 0, 0, 0, 0]))
+        self.assertEqual(beat_bytes(engine, 8), (False, [5, 5, 0xFC, 0, 0, 0, 0, 0]))
+        self.assertEqual(beat_bytes(engine, 1), (False, [0] * 8))
+
+        # The first update of channel 1 writes 0, not -27
+        self.assertEqual(engine.pool[64:68], [14, 0, 127, 0])
+
+    def test_signed_pool_adds_zero(self):
+        engine = self.signed_layer(out_w=2)
+        self.assertEqual(engine.pool[64:68], [19, 5, 127, 0])
+
+        # A gate pre-pass on that bank takes 19, 5 and 127
+        gate = [[1] + [0] * 63, [0, 1] + [0] * 62, [0, 0, -1] + [0] * 61]
+        send(engine, weights_header(0, True), weight_rows(gate))
+        self.assertEqual(engine.gate_scores(3, 1, 0)[0:3], [19, 5, -127])
+
+    def test_copy_at_acceptance(self):
+        engine = self.signed_layer(out_w=1, rewrite=layer_word(2, 3, 2))
+        self.assertEqual(engine.read(REG_LAYER), layer_word(2, 3, 2))
+        self.assertEqual(beat_bytes(engine, 0)[1][0:3], [14, 0xE5, 127])
+
+        # The next RUN takes the cleared field
+        command(engine, 2)
+        window = [0] * 200
+        window[0:2] = [10, -2]
+        send(engine, window_header(False), window_beats(window))
+        engine.wait_done()
+        self.assertEqual(beat_bytes(engine, 512)[1][0:3], [14, 0, 127])
+
+    def test_write_before_acceptance(self):
+        engine = ConvEngine()
+        configure(engine, layer_word(1, 1, 1))
+        engine.beat(params_header(0, 0))
+        engine.beat(param_word(0, 0, 1))
+        command(engine, 1)
+        with self.assertRaises(HostError):
+            engine.write(REG_LAYER, layer_word(1, 1, 1, signed_out=1))
+
+        engine.write(REG_IRQ_ENABLE, 1)
+        engine.beat(param_word(0, 0, 1), last=True)
+        engine.write(REG_LAYER, layer_word(1, 1, 1, signed_out=1))
+
+
 if __name__ == "__main__":
     unittest.main()
