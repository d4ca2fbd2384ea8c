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
                        REG_GATE_THR, REG_ID, REG_LAYER, REG_MASK_HI, REG_MASK_LO,
                        REG_OUT_SIZE, REG_STATUS)


# ----------------------------------------------------------------------------
# Host helpers
# ----------------------------------------------------------------------------

def send(engine, header, beats, keeps=None):
    engine.beat(header, last=not beats)
    for index, data in enumerate(beats):
        keep = keeps[index] if keeps else 0xFF
        engine.beat(data, keep, last=index == len(beats) - 1)


def layer_word(cin, cout, group, k3=0, gate=0):
    return cin | (cout << 8) | (group << 16) | (k3 << 24) | (gate << 25)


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
        self.assertEqual(engine.read(REG_LAYER), 0x033F7F7F)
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


if __name__ == "__main__":
    unittest.main()
