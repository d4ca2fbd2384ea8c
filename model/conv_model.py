# ----------------------------------------------------------------------------
# conv_model.py  Bit-exact reference model of the convolution engine
# ----------------------------------------------------------------------------

import operator
from collections import deque
from types import SimpleNamespace

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ACC_MIN = -(1 << 23)
ACC_MAX = (1 << 23) - 1

REG_ID         = 0x000
REG_CONTROL    = 0x004
REG_STATUS     = 0x008
REG_IRQ_ENABLE = 0x00C
REG_LAYER      = 0x010
REG_BANKS      = 0x014
REG_GATE_THR   = 0x018
REG_OUT_SIZE   = 0x01C
REG_ACTIVE     = 0x020
REG_MASK_LO    = 0x024
REG_MASK_HI    = 0x028

ID_VALUE = 0x434E5601

# Implemented bits of the read-write registers
FIELD_MASKS = {
    REG_IRQ_ENABLE: 0x00000003,
    REG_LAYER:      0x073F7F7F,
    REG_BANKS:      0x001F0333,
    REG_GATE_THR:   0x00FFFFFF,
    REG_OUT_SIZE:   0x00FF00FF,
}

# Closed while a command waits for a packet's TLAST
CONFIG_REGISTERS = (REG_LAYER, REG_BANKS, REG_GATE_THR, REG_OUT_SIZE)

STATUS_BUSY  = 0x1
STATUS_DONE  = 0x2
STATUS_ERROR = 0x4
STATUS_RESET = 0x8

COMMAND_PLAN = 1
COMMAND_RUN  = 2

PACKET_WEIGHTS = 1
PACKET_WINDOW  = 2
PACKET_PARAMS  = 3

WEIGHT_ROWS  = 512
LANES        = 64
WINDOW_BYTES = 4096
SLOT_BYTES   = 2048
PIXELS       = 64


class HostError(Exception):
    """A host sequence that would hang the engine or give a timing-dependent result."""


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat24(value):
    return ACC_MAX if value > ACC_MAX else ACC_MIN if value < ACC_MIN else value


def mac(acc, weights, acts):
    products = list(map(operator.mul, weights, acts))

    # No partial sum can leave the range, so one addition gives the same result
    if abs(acc) + sum(map(abs, products)) <= ACC_MAX:
        return acc + sum(products)

    for product in products:
        acc = sat24(acc + product)
    return acc


def requantize(total, param, signed_out=False):
    scale = param & 0xFFFF
    shift = (param >> 16) & 0x1F
    rounding = (1 << (shift - 1)) if shift else 0
    product = signed(total * scale + rounding, 41)
    value = product >> shift
    low = -128 if signed_out else 0
    return max(low, min(value, 127))


def decode_config(layer, banks, gate_thr, out_size):
    cfg = SimpleNamespace(
        cin=layer & 0x7F,
        cout=(layer >> 8) & 0x7F,
        group=(layer >> 16) & 0x3F,
        k3=(layer >> 24) & 1,
        gate_en=(layer >> 25) & 1,
        signed_out=(layer >> 26) & 1,
        param_slot=banks & 0x3,
        pool_rd_bank=(banks >> 4) & 0x3,
        pool_wr_bank=(banks >> 8) & 0x3,
        pool_shift=(banks >> 16) & 0x1F,
        gate_thr=signed(gate_thr, 24),
        out_w=out_size & 0xFF,
        out_h=(out_size >> 16) & 0xFF,
    )
    cfg.valid = (1 <= cfg.cin <= 64 and 1 <= cfg.cout <= 64 and 1 <= cfg.group <= 40
                 and cfg.out_w >= 1 and cfg.out_h >= 1)
    if not cfg.valid:
        return cfg

    cfg.kernel = 3 if cfg.k3 else 1
    cfg.groups = -(-cfg.cin // cfg.group)
    cfg.tiles_x = -(-cfg.out_w // 8)
    cfg.tiles_y = -(-cfg.out_h // 8)
    cfg.tiles = cfg.tiles_x * cfg.tiles_y
    cfg.reload = cfg.kernel * cfg.kernel * cfg.cin > WEIGHT_ROWS
    return cfg


def group_size(cfg, g):
    return cfg.group if g < cfg.groups - 1 else cfg.cin - cfg.group * (cfg.groups - 1)


# ----------------------------------------------------------------------------
# Host encodings
# ----------------------------------------------------------------------------

def pack_bytes(values):
    return sum((value & 0xFF) << (8 * i) for i, value in enumerate(values))


def weights_header(row, identity):
    return (PACKET_WEIGHTS << 60) | (int(identity) << 16) | row


def window_header(wide):
    return (PACKET_WINDOW << 60) | int(wide)


def params_header(channel, slot):
    return (PACKET_PARAMS << 60) | (slot << 8) | channel


def param_word(threshold, shift, scale):
    return ((threshold & 0xFFFFFF) << 24) | ((shift & 0xFF) << 16) | (scale & 0xFFFF)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class ConvEngine:

    def __init__(self):
        # Memories, None where never written
        self.weights = [[None] * LANES for _ in range(WEIGHT_ROWS)]
        self.window = [None] * WINDOW_BYTES
        self.params = [None] * 256
        self.pool = [None] * 256

        self.registers = dict.fromkeys(FIELD_MASKS, 0)
        self.done = False
        self.error = False
        self.reset_flag = False

        self._clear_core()
        self.output = []
        self.continue_words = []

    def _clear_core(self):
        self.mask = 0
        self.n_active = 0
        self.lane_channel = []
        self.lane_threshold = []
        self.command = None
        self.pending = None
        self.run = None
        self.packet = None
        self.waiting = None

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self):
        self._clear_core()
        self.reset_flag = True

    def axil_reset(self):
        self.registers = dict.fromkeys(FIELD_MASKS, 0)
        self.done = False
        self.error = False
        self.reset_flag = False

        # A command that the core has not taken yet is dropped
        if self.waiting:
            self.waiting = None
            self.pending = None

    def reset(self, core, axil):
        if core:
            self.core_reset()
        if axil:
            self.axil_reset()

        # After both, STATUS.reset is not specified until the host clears it
        if core and axil:
            self.reset_flag = None

    # ------------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------------

    def write(self, address, value, strobe=0xF):
        address &= 0xFFF
        value &= 0xFFFFFFFF
        lanes = sum(0xFF << (8 * i) for i in range(4) if (strobe >> i) & 1)

        if address in FIELD_MASKS:
            if self.waiting and address in CONFIG_REGISTERS:
                self.error = True
                return
            kept = self.registers[address] & ~lanes
            self.registers[address] = (kept | (value & lanes)) & FIELD_MASKS[address]
        elif not strobe & 1:
            return
        elif address == REG_CONTROL:
            self._control(value & 0x3)
        elif address == REG_STATUS:
            if value & STATUS_DONE:
                self.done = False
            if value & STATUS_ERROR:
                self.error = False
            if value & STATUS_RESET:
                self.reset_flag = False

    def read(self, address):
        address &= 0xFFF

        if address == REG_ID:
            return ID_VALUE
        if address in FIELD_MASKS:
            return self.registers[address]
        if address == REG_STATUS:
            return self._status()
        if address in (REG_ACTIVE, REG_MASK_LO, REG_MASK_HI):
            if self.pending == "plan" and not self.waiting:
                raise HostError("schedule read while the PLAN may still run")
            if address == REG_ACTIVE:
                return self.n_active
            if address == REG_MASK_LO:
                return self.mask & 0xFFFFFFFF
            return self.mask >> 32
        return 0

    def _status(self):
        flags = 0
        if self.pending:
            if not self.waiting and not self._run_waits_for_host():
                raise HostError("STATUS read while a command may be finishing")
            flags = STATUS_BUSY

        flags |= STATUS_DONE if self.done else 0
        flags |= STATUS_ERROR if self.error else 0
        if self.reset_flag is None:
            raise HostError("STATUS read before the reset flag of both resets is cleared")
        flags |= STATUS_RESET if self.reset_flag else 0
        return flags

    def wait_done(self):
        if self.pending is None or self.command is not None or self.waiting:
            raise HostError("completion awaited but no command can complete")
        self.pending = None
        self.write(REG_STATUS, STATUS_DONE)

    def _run_waits_for_host(self):
        run = self.run
        return (self.command == "run" and run is not None
                and run.next_pass < run.cfg.tiles * run.cfg.groups)

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------

    def config(self):
        return decode_config(self.registers[REG_LAYER], self.registers[REG_BANKS],
                             self.registers[REG_GATE_THR], self.registers[REG_OUT_SIZE])

    def _control(self, command):
        if self.pending:
            if not self.waiting and not self._run_waits_for_host():
                raise HostError("command written while the last one may be finishing")
            self.error = True
            return

        cfg = self.config()
        if command not in (COMMAND_PLAN, COMMAND_RUN) or not cfg.valid:
            self.error = True
            return

        # The core takes the command only at the TLAST of a WEIGHTS or PARAMS
        # packet in progress, with the configuration checked here
        self.pending = "plan" if command == COMMAND_PLAN else "run"
        if self.packet is not None and self.packet.kind in (PACKET_WEIGHTS, PACKET_PARAMS):
            self.waiting = (command, cfg)
        else:
            self._take(command, cfg)

    def _take(self, command, cfg):
        if command == COMMAND_PLAN:
            self._plan(cfg)
            self._complete()
        else:
            self._start_run(cfg)

    def _complete(self):
        self.command = None
        self.run = None
        self.done = True

    # ------------------------------------------------------------------------
    # PLAN: gate pre-pass and scheduling
    # ------------------------------------------------------------------------

    def gate_scores(self, cin, bank, shift):
        rows = self.pool[bank * 64:bank * 64 + cin]
        if None in rows:
            raise HostError("gate pre-pass reads an unwritten pooled sum")
        acts = [min(127, value >> shift) for value in rows]

        scores = []
        for lane in range(LANES):
            column = [self.weights[row][lane] for row in range(cin)]
            if None in column:
                raise HostError("gate pre-pass reads an unwritten weight")
            scores.append(mac(0, column, acts))
        return scores

    def _plan(self, cfg):
        self.command = "plan"

        if cfg.gate_en:
            scores = self.gate_scores(cfg.cin, cfg.pool_rd_bank, cfg.pool_shift)
            active = [c < cfg.cout and scores[c] >= cfg.gate_thr for c in range(LANES)]
        else:
            active = [c < cfg.cout for c in range(LANES)]

        self.lane_channel = [c for c in range(LANES) if active[c]]
        self.n_active = len(self.lane_channel)
        self.mask = sum(1 << c for c in self.lane_channel)

        # Thresholds come from the PLAN's own parameter slot
        self.lane_threshold = []
        for channel in self.lane_channel:
            param = self.params[cfg.param_slot * 64 + channel]
            if param is None:
                raise HostError("threshold of an active channel never written")
            self.lane_threshold.append(signed(param >> 24, 24))

    # ------------------------------------------------------------------------
    # Stream input
    # ------------------------------------------------------------------------

    def beat(self, data, keep=0xFF, last=False):
        if self.packet is None:
            self._header(data)
        else:
            self._payload(data, keep)
            self.packet.beats += 1

        if last:
            self._end_packet()

    def _header(self, data):
        kind = (data >> 60) & 0xF
        packet = SimpleNamespace(kind=kind, beats=0)

        if kind == PACKET_WEIGHTS:
            self._check_weights_allowed()
            packet.row = data & 0x1FF
            packet.identity = (data >> 16) & 1
        elif kind == PACKET_WINDOW:
            packet.base, packet.limit = self._open_window((data & 1) == 1)
        elif kind == PACKET_PARAMS:
            if self._run_waits_for_host():
                raise HostError("PARAMS during a RUN that waits for its windows")
            packet.channel = data & 0x3F
            packet.slot = (data >> 8) & 0x3
        else:
            self.error = True

        self.packet = packet

    def _payload(self, data, keep):
        packet = self.packet
        if packet.kind == PACKET_WEIGHTS:
            row = packet.row + packet.beats // 8
            if row < WEIGHT_ROWS:
                self._write_weight_beat(row, packet.beats % 8, data, packet.identity)
        elif packet.kind == PACKET_WINDOW:
            for i in range(8):
                offset = 8 * packet.beats + i
                if (keep >> i) & 1 and offset < packet.limit:
                    self.window[packet.base + offset] = signed(data >> (8 * i), 8)
        elif packet.kind == PACKET_PARAMS:
            channel = packet.channel + packet.beats
            if channel < 64:
                self.params[packet.slot * 64 + channel] = data & ((1 << 48) - 1)

    def _end_packet(self):
        packet = self.packet
        self.packet = None

        if packet.kind == PACKET_WEIGHTS and self._run_waits_for_host() and self.run.cfg.reload:
            self.run.weights_ready = True
            self._advance_run()
        elif packet.kind == PACKET_WINDOW:
            self.run.windows.append((packet.base, packet.limit))
            self._advance_run()

        # The waiting command sees the whole packet
        if self.waiting:
            command, cfg = self.waiting
            self.waiting = None
            self._take(command, cfg)

    def _write_weight_beat(self, row, beat, data, identity):
        values = [signed(data >> (8 * i), 8) for i in range(8)]
        if identity:
            for i in range(8):
                self.weights[row][8 * beat + i] = values[i]
            return

        # Packed: the active channels of this beat go to consecutive lanes
        lane = bin(self.mask & ((1 << (8 * beat)) - 1)).count("1")
        for i in range(8):
            if (self.mask >> (8 * beat + i)) & 1:
                self.weights[row][lane] = values[i]
                lane += 1

    def _check_weights_allowed(self):
        if not self._run_waits_for_host():
            return
        if not self.run.cfg.reload:
            raise HostError("layer weights during a resident RUN that waits for windows")
        if self.run.weights_ready:
            raise HostError("reload weights sent twice for one pass")

    def _open_window(self, wide):
        run = self.run
        if not self._run_waits_for_host():
            raise HostError("WINDOW outside a RUN or past its last pass")
        if len(run.windows) + run.next_pass >= run.cfg.tiles * run.cfg.groups:
            raise HostError("more windows than passes")

        pending = {base for base, _ in run.windows}
        if wide:
            if pending:
                raise HostError("wide window while a slot is still full")
            run.slot = 0
            return 0, WINDOW_BYTES

        base = run.slot * SLOT_BYTES
        if base in pending:
            raise HostError("narrow window into a full slot")
        run.slot ^= 1
        return base, SLOT_BYTES

    # ------------------------------------------------------------------------
    # RUN: passes
    # ------------------------------------------------------------------------

    def _start_run(self, cfg):
        self.command = "run"
        self.run = SimpleNamespace(
            cfg=cfg,
            next_pass=0,
            windows=deque(),
            slot=0,
            weights_ready=False,
            sums=None,
            continues=None,
            first_update=True,
        )

    def _advance_run(self):
        run = self.run
        while run.windows and (run.weights_ready or not run.cfg.reload):
            tile, g = divmod(run.next_pass, run.cfg.groups)
            self._run_pass(tile, g, run.windows.popleft())
            run.next_pass += 1
            run.weights_ready = False

            if g == run.cfg.groups - 1:
                self._finish_tile(tile)
                if tile == run.cfg.tiles - 1:
                    self._complete()
                    return

    def _tap_rows(self, g):
        cfg = self.run.cfg
        size = group_size(cfg, g)
        taps = cfg.kernel * cfg.kernel
        first = 0 if cfg.reload else taps * cfg.group * g
        return [first + t * size + c for t in range(taps) for c in range(size)]

    def _tap_offsets(self, g):
        cfg = self.run.cfg
        size = group_size(cfg, g)
        span = range(cfg.kernel)
        return [(ky * 10 + kx) * size + c for ky in span for kx in span for c in range(size)]

    def _run_pass(self, tile, g, window):
        run = self.run
        size = group_size(run.cfg, g)
        rows = self._tap_rows(g)
        offsets = self._tap_offsets(g)
        lanes = range(self.n_active)

        columns = []
        for lane in lanes:
            column = [self.weights[row][lane] for row in rows]
            if None in column:
                raise HostError("pass reads an unwritten weight")
            columns.append(column)

        # Last tap of pixel 63 inside the slot
        base, limit = window
        if 77 * size + max(offsets) >= limit:
            raise HostError("window of this group does not fit its slot")

        if g == 0:
            run.sums = [[0] * LANES for _ in range(PIXELS)]
            run.continues = [[False] * LANES for _ in range(PIXELS)]

        for p in range(PIXELS):
            y, x = divmod(p, 8)
            origin = base + (y * 10 + x) * size
            acts = [self.window[origin + offset] for offset in offsets]
            if None in acts:
                raise HostError("pass reads an unwritten window byte")

            sums = run.sums[p]
            continues = run.continues[p]
            for lane in lanes:
                if g == 0:
                    sums[lane] = mac(0, columns[lane], acts)
                elif continues[lane]:
                    sums[lane] = mac(sums[lane], columns[lane], acts)

            if g == 0:
                for lane in lanes:
                    continues[lane] = not (sums[lane] < self.lane_threshold[lane])

    # ------------------------------------------------------------------------
    # RUN: requantization, pooled sums and output beats
    # ------------------------------------------------------------------------

    def _finish_tile(self, tile):
        run = self.run
        cfg = run.cfg
        tile_y, tile_x = divmod(tile, cfg.tiles_x)
        lane_of = {channel: lane for lane, channel in enumerate(self.lane_channel)}

        words = [sum(1 << lane for lane in range(LANES) if run.continues[p][lane])
                 for p in range(PIXELS)]
        self.continue_words.append(words)

        for p in range(PIXELS):
            y, x = divmod(p, 8)
            inside = 8 * tile_x + x < cfg.out_w and 8 * tile_y + y < cfg.out_h

            results = []
            for channel in range(LANES):
                results.append(self._result(run.sums[p], lane_of.get(channel), channel))

            if inside:
                self._pool_update(results)

            for b in range(8):
                data = sum((results[8 * b + i] & 0xFF) << (8 * i) for i in range(8))
                last = p == PIXELS - 1 and b == 7
                self.output.append((last, data))

    def _result(self, sums, lane, channel):
        if lane is None:
            return 0
        param = self.params[self.run.cfg.param_slot * 64 + channel]
        if param is None:
            raise HostError("parameters of an active channel never written")
        return requantize(sums[lane], param, self.run.cfg.signed_out)

    def _pool_update(self, results):
        run = self.run
        bank = run.cfg.pool_wr_bank * 64

        # A negative result of a signed RUN adds 0, as an unsigned RUN would
        for channel, value in enumerate(results):
            old = 0 if run.first_update else self.pool[bank + channel]
            self.pool[bank + channel] = (old + max(0, value)) & 0xFFFFFFFF
        run.first_update = False
