#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from conv_model import (ACC_MAX, ACC_MIN, ConvEngine, HostError, mac, pack_bytes,
                        param_word, params_header, requantize, weights_header,
                        window_header, REG_ACTIVE, REG_BANKS, REG_CONTROL,
                        REG_GATE_THR, REG_ID, REG_IRQ_ENABLE, REG_LAYER, REG_MASK_HI,
                        REG_MASK_LO, REG_OUT_SIZE, REG_STATUS)


# ----------------------------------------------------------------------------
# Host helpers
# ----------------------------------------------------------------------------

def send(engine, header, beats, keeps=None):
    engine.beat(header, last=not beats)
    for index, data in enumerate(beats):
        keep = keeps[index] if keeps else 0xFF
        engine.beat(data, keep, last=index == len(beats) - 1)


def layer_word(cin, cout, group, k3=0, gate=0, signed_out=0):
    return cin | (cout << 8) | (group << 16) | (k3 << 24) | (gate << 25) | (signed_out << 26)


def banks_word(slot=0, rd_bank=0, wr_bank=0, shift=0):
    return slot | (rd_bank << 4) | (wr_bank << 8) | (shift << 16)


def weight_rows(rows):
    """Rows of 64 channel values to payload beats."""
    return [pack_bytes(row[8 * b:8 * b + 8]) for row in rows for b in range(8)]


def window_beats(values):
    padded = values + [0] * (-len(values) % 8)
    return [pack_bytes(padded[i:i + 8]) for i in range(0, len(padded), 8)]


def configure(engine, layer, banks=0, gate_thr=0, out_w=1, out_h=1):
    engine.write(REG_LAYER, layer)
    engine.write(REG_BANKS, banks)
    engine.write(REG_GATE_THR, gate_thr)
    engine.write(REG_OUT_SIZE, out_w | (out_h << 16))


def command(engine, code):
    engine.write(REG_CONTROL, code)


def beat_bytes(engine, index):
    last, data = engine.output[index]
    return last, [(data >> (8 * i)) & 0xFF for i in range(8)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):

    def test_requantize_rounding(self):
        self.assertEqual(requantize(100, param_word(0, 2, 3)), 75)
        self.assertEqual(requantize(6, param_word(0, 2, 1)), 2)
        self.assertEqual(requantize(5, param_word(0, 2, 1)), 1)
        self.assertEqual(requantize(-2, param_word(0, 2, 1)), 0)
        self.assertEqual(requantize(-3, param_word(0, 2, 1)), 0)

    def test_requantize_shift_field(self):
        self.assertEqual(requantize(1000, param_word(0, 0x25, 1)), 31)
        self.assertEqual(requantize(77, param_word(0, 0x20, 1)), 77)
        self.assertEqual(requantize(77, param_word(0, 0xE0, 1)), 77)
        self.assertEqual(requantize(200, param_word(0, 0, 1)), 127)

    def test_requantize_widest(self):
        # 8388607 * 65535 + 2^30 = 550821101569 needs 41 bits; >> 31 gives 256
        self.assertEqual(requantize(ACC_MAX, param_word(0, 31, 65535)), 127)
        self.assertEqual(requantize(ACC_MAX, param_word(0, 0xFF, 65535)), 127)
        self.assertEqual(requantize(ACC_MIN, param_word(0, 31, 65535)), 0)
        self.assertEqual(requantize(ACC_MAX, param_word(0, 31, 0)), 0)

    def test_saturation_every_addition(self):
        self.assertEqual(mac(ACC_MAX - 10, [1, -1], [20, 5]), ACC_MAX - 5)
        self.assertEqual(mac(ACC_MIN + 3, [-1, 1], [4, 2]), ACC_MIN + 2)
        self.assertEqual(mac(0, [127] * 600, [127] * 600), ACC_MAX)
        self.assertEqual(mac(5, [2, -3], [4, 1]), 10)


# ----------------------------------------------------------------------------
# Registers and commands
# ----------------------------------------------------------------------------

class RegisterTest(unittest.TestCase):

    def test_reset_values_and_fields(self):
        engine = ConvEngine()
        self.assertEqual(engine.read(REG_ID), 0x434E5601)
        self.assertEqual(engine.read(REG_LAYER), 0)
        engine.write(REG_LAYER, 0xFFFFFFFF)
        self.assertEqual(engine.read(REG_LAYER), 0x073F7F7F)
        engine.write(REG_BANKS, 0xFFFFFFFF)
        self.assertEqual(engine.read(REG_BANKS), 0x001F0333)
        engine.write(REG_ID, 0)
        self.assertEqual(engine.read(REG_ID), 0x434E5601)
        self.assertEqual(engine.read(0x02C), 0)
        self.assertEqual(engine.read(REG_CONTROL), 0)

    def test_refused_commands(self):
        engine = ConvEngine()
        configure(engine, layer_word(0, 4, 4))
        command(engine, 1)
        self.assertEqual(engine.read(REG_STATUS), 0x4)
        engine.write(REG_STATUS, 0x4)
        self.assertEqual(engine.read(REG_STATUS), 0)

        configure(engine, layer_word(4, 4, 41))
        command(engine, 2)
        self.assertEqual(engine.read(REG_STATUS), 0x4)
        engine.write(REG_STATUS, 0xFFFFFFFF)

        configure(engine, layer_word(4, 4, 4))
        command(engine, 3)
        self.assertEqual(engine.read(REG_STATUS), 0x4)

    def test_busy_refusal(self):
        engine = ConvEngine()
        configure(engine, layer_word(1, 1, 1))
        command(engine, 2)
        command(engine, 1)
        self.assertEqual(engine.read(REG_STATUS), 0x5)

    def test_resets(self):
        engine = ConvEngine()
        send(engine, params_header(0, 0), [param_word(0, 0, 1)])
        configure(engine, layer_word(1, 1, 1), banks_word(wr_bank=2))
        command(engine, 1)
        engine.wait_done()
        self.assertEqual(engine.read(REG_ACTIVE), 1)

        engine.core_reset()
        self.assertEqual(engine.read(REG_ACTIVE), 0)
        self.assertEqual(engine.read(REG_STATUS), 0x8)
        self.assertEqual(engine.read(REG_BANKS), 0x200)

        engine.axil_reset()
        self.assertEqual(engine.read(REG_STATUS), 0)
        self.assertEqual(engine.read(REG_BANKS), 0)


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

class LayerTest(unittest.TestCase):

    def small_layer(self, out_w):
        """1x1, two inputs, three outputs: pixels 0 and 1 hold data."""
        engine = ConvEngine()
        send(engine, params_header(0, 0), [param_word(0, 0, 1), param_word(0, 1, 3),
                                           param_word(0, 0, 2)])
        configure(engine, layer_word(2, 3, 2), banks_word(wr_bank=1), out_w=out_w)
        command(engine, 1)
        engine.wait_done()

        rows = [[2, -1, 5] + [0] * 61, [3, 4, -7] + [0] * 61]
        send(engine, weights_header(0, False), weight_rows(rows))
        command(engine, 2)

        window = [0] * 200
        window[0:4] = [10, -2, 1, 1]
        send(engine, window_header(False), window_beats(window))
        engine.wait_done()
        return engine

    def test_small_layer(self):
        engine = self.small_layer(out_w=1)
        self.assertEqual(engine.read(REG_ACTIVE), 3)
        self.assertEqual(engine.read(REG_MASK_LO), 7)
        self.assertEqual(len(engine.output), 512)

        # Pixel 0: 14, -18 -> 0, 64 * 2 -> 127; pixel 1: 5, (9 + 1) >> 1, -2 -> 0
        self.assertEqual(beat_bytes(engine, 0), (False, [14, 0, 127, 0, 0, 0, 0, 0]))
        self.assertEqual(beat_bytes(engine, 8), (False, [5, 5, 0, 0, 0, 0, 0, 0]))
        self.assertEqual(beat_bytes(engine, 1), (False, [0] * 8))
        self.assertEqual([last for last, _ in engine.output].count(True), 1)
        self.assertTrue(engine.output[511][0])

        self.assertEqual(engine.pool[64:68], [14, 0, 127, 0])
        self.assertEqual(engine.pool[127], 0)

    def test_pool_overwrites_and_map(self):
        engine = self.small_layer(out_w=2)
        self.assertEqual(engine.pool[64:68], [19, 5, 127, 0])

    def test_gate_and_packing(self):
        engine = ConvEngine()
        engine.pool[128:130] = [200, 40]
        send(engine, params_header(0, 0), [param_word(0, 0, 1)] * 64)

        gate = [[0] * 64, [0] * 64]
        gate[0][1] = 1
        gate[0][4], gate[1][4] = -1, 6
        gate[1][9] = 1
        gate[1][5] = -1
        send(engine, weights_header(0, True), weight_rows(gate))

        # Scores: lane 1 = 100, lane 4 = 20, lane 9 = 20, lane 5 = -20, others 0
        configure(engine, layer_word(2, 64, 2, gate=1), banks_word(rd_bank=2, shift=1), 20)
        command(engine, 1)
        engine.wait_done()
        self.assertEqual(engine.read(REG_ACTIVE), 3)
        self.assertEqual(engine.read(REG_MASK_LO), 0x212)
        self.assertEqual(engine.read(REG_MASK_HI), 0)

        send(engine, weights_header(5, False), [pack_bytes(range(10, 18)),
                                                pack_bytes(range(20, 28))])
        self.assertEqual(engine.weights[5][0:4], [11, 14, 21, None])

        configure(engine, layer_word(2, 9, 2, gate=1), banks_word(rd_bank=2, shift=1), 20)
        command(engine, 1)
        engine.wait_done()
        self.assertEqual(engine.read(REG_MASK_LO), 0x12)

        configure(engine, layer_word(2, 64, 2, gate=1), banks_word(rd_bank=2, shift=1),
                  0xFFFFEC)
        command(engine, 1)
        engine.wait_done()
        self.assertEqual(engine.read(REG_ACTIVE), 64)

        configure(engine, layer_word(2, 64, 2, gate=1), banks_word(rd_bank=2, shift=1),
                  0xFFFFED)
        command(engine, 1)
        engine.wait_done()
        self.assertEqual(engine.read(REG_ACTIVE), 63)
        self.assertEqual(engine.read(REG_MASK_LO), 0xFFFFFFDF)

    def test_threshold_skip(self):
        engine = ConvEngine()
        send(engine, params_header(0, 0), [param_word(10, 0, 1)])
        configure(engine, layer_word(2, 1, 1), out_w=8, out_h=8)
        command(engine, 1)
        engine.wait_done()
        send(engine, weights_header(0, False), weight_rows([[1] * 64, [1] * 64]))
        command(engine, 2)

        # Pixel 0 continues (12 >= 10), pixel 1 stops (9 < 10)
        base = [0] * 100
        base[0:2] = [12, 9]
        second = [0] * 100
        second[0:2] = [5, 100]
        send(engine, window_header(False), window_beats(base))
        send(engine, window_header(False), window_beats(second))
        engine.wait_done()

        self.assertEqual(beat_bytes(engine, 0)[1][0], 17)
        self.assertEqual(beat_bytes(engine, 8)[1][0], 9)
        self.assertEqual(engine.continue_words[0][0:3], [1, 0, 0])

    def test_window_slots_and_keep(self):
        engine = ConvEngine()
        send(engine, params_header(0, 0), [param_word(0, 0, 1)])
        configure(engine, layer_word(1, 1, 1), out_w=24, out_h=8)
        command(engine, 1)
        engine.wait_done()
        send(engine, weights_header(0, False), weight_rows([[1] * 64]))
        command(engine, 2)

        # Tile 2 goes to slot 0 again and keeps tile 0's first byte
        send(engine, window_header(False), window_beats([7] * 100))
        send(engine, window_header(False), window_beats([8] * 100))
        send(engine, window_header(False), window_beats([9] * 100),
             keeps=[0xFE] + [0xFF] * 12)
        engine.wait_done()

        self.assertEqual(beat_bytes(engine, 1024)[1][0], 7)
        self.assertEqual(beat_bytes(engine, 1032)[1][0], 9)
        self.assertEqual(beat_bytes(engine, 512)[1][0], 8)

    def test_reload_mode(self):
        engine = ConvEngine()
        send(engine, params_header(0, 0), [param_word(0, 3, 1)])
        configure(engine, layer_word(57, 1, 40, k3=1), out_w=8, out_h=8)
        command(engine, 1)
        engine.wait_done()
        command(engine, 2)

        # 9 * 57 = 513 taps of 1 * 1 per pixel: (513 + 4) >> 3 = 64
        for size in (40, 17):
            wide = size > 20
            send(engine, window_header(wide), window_beats([1] * (100 * size)))
            self.assertEqual(len(engine.output), 0)
            send(engine, weights_header(0, False), weight_rows([[1] * 64] * (9 * size)))
        engine.wait_done()

        self.assertEqual(beat_bytes(engine, 0)[1][0], 64)
        self.assertEqual(beat_bytes(engine, 504)[1][0], 64)

    def test_host_errors(self):
        engine = ConvEngine()
        send(engine, params_header(0, 0), [param_word(0, 0, 1)])
        configure(engine, layer_word(1, 1, 1))
        command(engine, 1)
        with self.assertRaises(HostError):
            engine.read(REG_STATUS)
        engine.wait_done()
        command(engine, 2)
        with self.assertRaises(HostError):
            send(engine, weights_header(0, False), weight_rows([[1] * 64]))


# ----------------------------------------------------------------------------
# Signed results
# ----------------------------------------------------------------------------

class SignedOutTest(unittest.TestCase):

    def test_requantize_signed(self):
        # (-300 + 2) >> 2 = -75, and -0.5 rounds up to 0
        self.assertEqual(requantize(-100, param_word(0, 2, 3), True), -75)
        self.assertEqual(requantize(-2, param_word(0, 2, 1), True), 0)
        self.assertEqual(requantize(-3, param_word(0, 2, 1), True), -1)
        self.assertEqual(requantize(-6, param_word(0, 2, 1), True), -1)
        self.assertEqual(requantize(-7, param_word(0, 2, 1), True), -2)
        self.assertEqual(requantize(0, param_word(0, 0, 1), True), 0)
        self.assertEqual(requantize(-100, param_word(0, 2, 3)), 0)

    def test_requantize_signed_limits(self):
        self.assertEqual(requantize(-127, param_word(0, 0, 1), True), -127)
        self.assertEqual(requantize(-128, param_word(0, 0, 1), True), -128)
        self.assertEqual(requantize(-129, param_word(0, 0, 1), True), -128)
        self.assertEqual(requantize(-256, param_word(0, 0, 1), True), -128)
        self.assertEqual(requantize(127, param_word(0, 0, 1), True), 127)
        self.assertEqual(requantize(128, param_word(0, 0, 1), True), 127)
        self.assertEqual(requantize(ACC_MIN, param_word(0, 31, 65535), True), -128)
        self.assertEqual(requantize(ACC_MIN, param_word(0, 0, 65535), True), -128)
        self.assertEqual(requantize(ACC_MAX, param_word(0, 31, 65535), True), 127)

    def test_field(self):
        engine = ConvEngine()
        engine.write(REG_LAYER, 1 << 26)
        self.assertEqual(engine.read(REG_LAYER), 0x04000000)
        self.assertEqual(engine.config().signed_out, 1)
        engine.write(REG_LAYER, 0xFBFFFFFF)
        self.assertEqual(engine.config().signed_out, 0)

    def signed_layer(self, out_w, rewrite=None):
        """The small layer of LayerTest, signed, with junk in the bank it overwrites."""
        engine = ConvEngine()
        engine.pool[64:68] = [999, 999, 999, 999]
        send(engine, params_header(0, 0), [param_word(0, 0, 1), param_word(0, 1, 3),
                                           param_word(0, 0, 2)])
        configure(engine, layer_word(2, 3, 2, signed_out=1), banks_word(wr_bank=1), out_w=out_w)
        command(engine, 1)
        engine.wait_done()

        rows = [[2, -1, 5] + [0] * 61, [3, 4, -7] + [0] * 61]
        send(engine, weights_header(0, False), weight_rows(rows))
        command(engine, 2)
        if rewrite is not None:
            engine.write(REG_LAYER, rewrite)

        window = [0] * 200
        window[0:4] = [10, -2, 1, 1]
        send(engine, window_header(False), window_beats(window))
        engine.wait_done()
        return engine

    def test_signed_layer(self):
        engine = self.signed_layer(out_w=1)

        # Pixel 0: 14, (-54 + 1) >> 1 = -27, 127 and inactive 0; pixel 1: 5, 5, -4
        self.assertEqual(beat_bytes(engine, 0), (False, [14, 0xE5, 127, 0, 0, 0, 0, 0]))
        self.assertEqual(beat_bytes(engine, 8), (False, [5, 5, 0xFC, 0, 0, 0, 0, 0]))
        self.assertEqual(beat_bytes(engine, 1), (False, [0] * 8))

        # The first update of channel 1 writes 0, not -27
        self.assertEqual(engine.pool[64:68], [14, 0, 127, 0])

    def test_signed_pool_adds_zero(self):
        engine = self.signed_layer(out_w=2)
        self.assertEqual(engine.pool[64:68], [19, 5, 127, 0])

        # A gate pre-pass on that bank takes 19, 5 and 127
        gate = [[1] + [0] * 63, [0, 1] + [0] * 62, [0, 0, -1] + [0] * 61]
        send(engine, weights_header(0, True), weight_rows(gate))
        self.assertEqual(engine.gate_scores(3, 1, 0)[0:3], [19, 5, -127])

    def test_copy_at_acceptance(self):
        engine = self.signed_layer(out_w=1, rewrite=layer_word(2, 3, 2))
        self.assertEqual(engine.read(REG_LAYER), layer_word(2, 3, 2))
        self.assertEqual(beat_bytes(engine, 0)[1][0:3], [14, 0xE5, 127])

        # The next RUN takes the cleared field
        command(engine, 2)
        window = [0] * 200
        window[0:2] = [10, -2]
        send(engine, window_header(False), window_beats(window))
        engine.wait_done()
        self.assertEqual(beat_bytes(engine, 512)[1][0:3], [14, 0, 127])

    def test_write_before_acceptance(self):
        engine = ConvEngine()
        configure(engine, layer_word(1, 1, 1))
        engine.beat(params_header(0, 0))
        engine.beat(param_word(0, 0, 1))
        command(engine, 1)
        engine.write(REG_LAYER, layer_word(1, 1, 1, signed_out=1))
        self.assertEqual(engine.read(REG_LAYER), layer_word(1, 1, 1))
        self.assertEqual(engine.read(REG_STATUS), 0x5)


# ----------------------------------------------------------------------------
# Configuration window
# ----------------------------------------------------------------------------

class ConfigWindowTest(unittest.TestCase):

    def open_window(self, code=1):
        engine = ConvEngine()
        configure(engine, layer_word(1, 2, 1), banks_word(slot=2))
        engine.beat(params_header(0, 2))
        engine.beat(param_word(5, 0, 1))
        command(engine, code)
        return engine

    def test_refused_in_every_lane(self):
        engine = self.open_window()
        for address in (REG_LAYER, REG_BANKS, REG_GATE_THR, REG_OUT_SIZE):
            before = engine.read(address)
            for strobe in (0x0, 0x1, 0x2, 0x4, 0x8, 0xF):
                engine.write(REG_STATUS, 0x4)
                engine.write(address, 0xFFFFFFFF, strobe)
                self.assertEqual(engine.read(address), before)
                self.assertEqual(engine.read(REG_STATUS), 0x5)

    def test_other_registers_in_window(self):
        engine = self.open_window()
        engine.write(REG_IRQ_ENABLE, 0x3)
        self.assertEqual(engine.read(REG_IRQ_ENABLE), 0x3)
        self.assertEqual(engine.read(REG_STATUS), 0x1)
        command(engine, 2)
        self.assertEqual(engine.read(REG_STATUS), 0x5)
        engine.write(REG_STATUS, 0x4)
        self.assertEqual(engine.read(REG_STATUS), 0x1)
        self.assertEqual(engine.read(REG_ACTIVE), 0)

    def test_command_sees_whole_packet(self):
        engine = self.open_window()
        engine.write(REG_LAYER, layer_word(1, 40, 1))
        engine.beat(param_word(-7, 0, 1), last=True)
        engine.wait_done()
        self.assertEqual(engine.read(REG_ACTIVE), 2)
        self.assertEqual(engine.lane_threshold, [5, -7])

        # Closed at the command's taking
        engine.write(REG_LAYER, layer_word(1, 40, 1))
        self.assertEqual(engine.read(REG_LAYER), layer_word(1, 40, 1))

    def test_lanes_outside_window(self):
        engine = ConvEngine()
        engine.write(REG_OUT_SIZE, 0x00120034)
        engine.write(REG_OUT_SIZE, 0xFFFFFFFF, 0x4)
        self.assertEqual(engine.read(REG_OUT_SIZE), 0x00FF0034)
        engine.write(REG_STATUS, 0x4, 0x0)
        command(engine, 3)
        engine.write(REG_STATUS, 0x4, 0xE)
        self.assertEqual(engine.read(REG_STATUS), 0x4)

    def test_core_reset_ends_window(self):
        engine = self.open_window()
        engine.core_reset()
        engine.write(REG_LAYER, layer_word(1, 3, 1))
        self.assertEqual(engine.read(REG_LAYER), layer_word(1, 3, 1))
        self.assertEqual(engine.read(REG_STATUS), 0x8)
        self.assertEqual(engine.read(REG_BANKS), banks_word(slot=2))

    def test_axil_reset_drops_command(self):
        engine = self.open_window()
        engine.axil_reset()
        self.assertEqual(engine.read(REG_STATUS), 0)
        engine.write(REG_GATE_THR, 0x123)
        self.assertEqual(engine.read(REG_GATE_THR), 0x123)
        engine.beat(param_word(0, 0, 1), last=True)
        self.assertEqual(engine.read(REG_STATUS), 0)
        self.assertEqual(engine.read(REG_ACTIVE), 0)
        with self.assertRaises(HostError):
            engine.wait_done()

    def test_core_reset_loses_packet(self):
        engine = self.open_window()
        engine.reset(core=True, axil=False)
        send(engine, params_header(0, 2), [param_word(9, 0, 1), param_word(-3, 0, 1)])
        self.assertEqual(engine.params[128:130], [param_word(9, 0, 1), param_word(-3, 0, 1)])
        self.assertEqual(engine.read(REG_STATUS), 0x8)
        command(engine, 1)
        engine.wait_done()
        self.assertEqual(engine.lane_threshold, [9, -3])

    def test_both_resets_in_window(self):
        engine = self.open_window()
        engine.write(REG_LAYER, 0)
        engine.reset(core=True, axil=True)
        with self.assertRaises(HostError):
            engine.read(REG_STATUS)
        engine.write(REG_STATUS, 0x8)
        self.assertEqual(engine.read(REG_STATUS), 0)
        self.assertEqual(engine.read(REG_BANKS), 0)
        engine.write(REG_BANKS, banks_word(slot=1))
        self.assertEqual(engine.read(REG_BANKS), banks_word(slot=1))

        # The open packet was lost, so this beat is a header
        send(engine, params_header(0, 1), [param_word(4, 0, 1)])
        self.assertEqual(engine.params[64], param_word(4, 0, 1))
        self.assertEqual(engine.read(REG_STATUS), 0)


if __name__ == "__main__":
    unittest.main()
