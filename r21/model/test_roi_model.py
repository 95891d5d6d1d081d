import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import roi_model as model  # noqa: E402


def case_of(text):
    return model.parse_case(text, "test")


class FilterTest(unittest.TestCase):

    def test_first_sample_seeds_the_pedestal(self):
        state = [0, 0, 0, 0]
        self.assertEqual(model.filter_output(state, 1234, [64, 0, 0]), 0)
        self.assertEqual(state, [1, 1234, 0, 0])

    def test_pedestal_steps_one_count_toward_the_sample(self):
        state = [1, 1000, 0, 0]
        model.filter_output(state, 1300, [64, 0, 0])
        self.assertEqual(state[1], 1001)
        model.filter_output(state, 900, [64, 0, 0])
        self.assertEqual(state[1], 1000)
        model.filter_output(state, 1000, [64, 0, 0])
        self.assertEqual(state[1], 1000)

    def test_difference_uses_the_old_pedestal(self):
        state = [1, 1000, 0, 0]
        self.assertEqual(model.filter_output(state, 1300, [64, 0, 0]), 300)

    def test_fir_taps_and_history(self):
        state = [1, 1000, 0, 0]
        y1 = model.filter_output(state, 1064, [64, 32, -16])
        self.assertEqual(y1, 64)
        y2 = model.filter_output(state, 1001, [64, 32, -16])
        # x = 1001 - 1001 = 0, x1 = 64, x2 = 0
        self.assertEqual(y2, 32)
        y3 = model.filter_output(state, 1001, [64, 32, -16])
        # x = 0, x1 = 0, x2 = 64
        self.assertEqual(y3, -16)
        self.assertEqual(state[2:], [0, 0])

    def test_arithmetic_shift_rounds_toward_minus_infinity(self):
        state = [1, 1000, 0, 0]
        self.assertEqual(model.filter_output(state, 999, [1, 0, 0]), -1)

    def test_widest_output_stays_inside_16_bits(self):
        state = [1, 4095, -4095, -4095]
        self.assertEqual(model.filter_output(state, 0, [-128, -128, -128]), 24570)
        state = [1, 0, 4095, 4095]
        self.assertEqual(model.filter_output(state, 4095, [-128, -128, -128]), -24570)

    def test_coefficients_are_signed_bytes(self):
        self.assertEqual(model.Config(fir=0xF81060).coefficients, [96, 16, -8])


class HitFinderTest(unittest.TestCase):

    def test_primitive_fields_and_end_edge(self):
        case = case_of("periods 12\nhit 3 4 3 300")
        prims, _, _ = model.run_partition(case, 0)
        self.assertEqual(len(prims), 1)
        prim = prims[0]
        self.assertEqual((prim.local, prim.start, prim.tot), (3, 4, 3))
        values = [model.sample_value(case, 3, period) for period in range(12)]
        pedestal = values[0]
        total = 0
        peak = 0
        for period in range(1, 7):
            y = values[period] - pedestal
            if 4 <= period < 7:
                total += y
                peak = max(peak, y)
            pedestal += (values[period] > pedestal) - (values[period] < pedestal)
        self.assertEqual(prim.total, total)
        self.assertEqual(prim.peak, peak)
        # ends on the sample of period 7: capture edge 7 * 64 + 2 * 3
        self.assertEqual(prim.end_edge, 7 * 64 + 6)

    def test_time_over_threshold_saturates(self):
        case = case_of("periods 300\nhit 1 2 280 400")
        prims, _, _ = model.run_partition(case, 0)
        self.assertEqual(prims[0].tot, 255)

    def test_peak_and_sum_saturate(self):
        case = case_of("periods 340\nconfig 040 00007F 4411\nhit 2 2 330 3400")
        prims, _, _ = model.run_partition(case, 0)
        self.assertEqual(prims[0].peak, 4095)
        self.assertEqual(prims[0].total, (1 << 21) - 1)

    def test_word_layout(self):
        prim = model.Primitive(2, 5, 100, 3, 300, 900, 0, 0)
        word = prim.word(7)
        self.assertEqual(word >> 57, 69)
        self.assertEqual(word >> 41 & 0xFFFF, 107)
        self.assertEqual(word >> 33 & 0xFF, 3)
        self.assertEqual(word >> 21 & 0xFFF, 300)
        self.assertEqual(word & 0x1FFFFF, 900)

    def test_start_field_wraps_with_the_count(self):
        prim = model.Primitive(0, 5, 10, 1, 300, 300, 0, 0)
        self.assertEqual(prim.word(65530) >> 41 & 0xFFFF, 4)

    def test_quiet_stretch_leaves_the_pedestal_at_the_base_level(self):
        case = case_of("periods 12\nquiet 1000\nhit 3 4 3 300")
        prims, _, _ = model.run_partition(case, 0)
        values = [model.sample_value(case, 3, period) for period in range(12)]
        pedestal = model.base_level(3)
        total = 0
        peak = 0
        for period in range(7):
            y = values[period] - pedestal
            if 4 <= period < 7:
                total += y
                peak = max(peak, y)
            pedestal += (values[period] > pedestal) - (values[period] < pedestal)
        self.assertEqual((prims[0].start, prims[0].peak, prims[0].total), (4, peak, total))


class StepTest(unittest.TestCase):

    def test_skewed_group_is_not_complete(self):
        case = case_of("periods 10\nskew 1 4 10")
        complete = model.complete_periods(case, 1)
        self.assertTrue(complete[3])
        self.assertFalse(complete[4])
        self.assertFalse(complete[5])
        self.assertTrue(model.complete_periods(case, 0)[5])

    def test_lock_period_is_unknown(self):
        case = case_of("periods 4")
        self.assertIsNone(model.complete_periods(case, 0)[0])

    def test_first_period_after_a_quiet_stretch_is_complete(self):
        case = case_of("periods 4\nquiet 500")
        self.assertTrue(model.complete_periods(case, 0)[0])

    def test_masked_flags_reach_no_map(self):
        case = case_of("periods 20\nskew 2 4 10\nhit 70 8 2 300\nhit 71 8 2 300")
        _, windows, _, flags = model.run_case(case)
        self.assertFalse(any(channel in (70, 71) for channel, _ in flags))
        self.assertEqual(windows[0], [])


class MapTest(unittest.TestCase):

    def test_lone_long_hit_opens_no_window(self):
        case = case_of("periods 40\nhit 40 10 8 300")
        _, windows, _, _ = model.run_case(case)
        self.assertEqual(windows[0], [])
        self.assertEqual(windows[1], [])

    def test_neighbours_across_a_group_edge(self):
        case = case_of("periods 40\nhit 31 10 2 300\nhit 32 11 1 300")
        _, windows, _, _ = model.run_case(case)
        self.assertEqual(sorted(window.channel for window in windows[0]), [31, 32])

    def test_time_radius_limits_neighbours(self):
        case = case_of("periods 40\nhit 50 10 1 300\nhit 51 12 1 300")
        _, windows, _, _ = model.run_case(case)
        self.assertEqual(windows[0], [])

    def test_window_bounds_and_rounding(self):
        case = case_of("periods 40\nhit 60 11 1 300\nhit 61 11 1 300")
        _, windows, _, _ = model.run_case(case)
        even = [window for window in windows[0] if window.channel == 60][0]
        # start 11 - 4 = 7, rounded down to 6; end 11 + 4 = 15, already odd
        self.assertEqual((even.start, even.end, even.words), (6, 15, 4))
        odd = [window for window in windows[1] if window.channel == 60][0]
        # one period later on the design's count: start 7 (even there), end 15 + 1 = 16 (odd there)
        self.assertEqual((odd.start, odd.end), (7, 16))

    def test_window_closes_at_the_odd_end(self):
        case = case_of("periods 40\nhit 60 11 1 300\nhit 61 11 1 300")
        _, windows, _, _ = model.run_case(case)
        even = [window for window in windows[0] if window.channel == 60][0]
        odd = [window for window in windows[1] if window.channel == 60][0]
        # judged at T = 1 and pushed in the period after: closes at 15, or at 16 where last + POST is even
        self.assertEqual(even.push, 15 + 1 + 1)
        self.assertEqual(odd.push, 16 + 1 + 1)

    def test_flag_at_the_odd_end_extends_the_window(self):
        # T 0, PRE 0, POST 4: last + POST = 14 is even, so period 15 still belongs to the window
        case = case_of("periods 40\nconfig 040 000040 4001\nhit 60 10 1 300\nhit 61 10 1 300\n"
                       "hit 60 15 1 300\nhit 61 15 1 300")
        _, windows, _, _ = model.run_case(case)
        mine = [window for window in windows[0] if window.channel == 60]
        self.assertEqual([(window.start, window.end, window.push) for window in mine], [(10, 19, 20)])

    def test_last_sample_is_written_before_the_push(self):
        for coinc in ("4001", "4011", "0301", "F031"):
            text = f"periods 60\nconfig 040 000040 {coinc}\n" + "\n".join(
                f"hit {channel} {period} 2 300" for channel in (20, 21, 50, 51) for period in range(6, 40, 7))
            _, windows, _, _ = model.run_case(case_of(text))
            for parity in (0, 1):
                self.assertTrue(windows[parity])
                for window in windows[parity]:
                    self.assertGreater(window.push, window.end, f"COINC {coinc}, parity {parity}")

    def test_full_window_closes_and_reopens(self):
        case = case_of("periods 80\nhit 20 10 40 300\nhit 21 10 40 300")
        _, windows, _, _ = model.run_case(case)
        mine = [window for window in windows[0] if window.channel == 20]
        self.assertEqual([(window.start, window.end) for window in mine], [(6, 37), (38, 53)])
        self.assertTrue(all(window.words <= 15 for window in mine))

    def test_start_is_clipped_to_the_first_period(self):
        case = case_of("periods 20\nhit 8 2 1 300\nhit 9 2 1 300")
        _, windows, _, _ = model.run_case(case)
        self.assertEqual(min(window.start for window in windows[0]), 0)
        # the first period is odd on the design's count, so the clip rounds up to the next one
        self.assertEqual(min(window.start for window in windows[1]), 1)

    def test_quiet_stretch_moves_the_clip_back(self):
        case = case_of("periods 20\nquiet 100\nhit 8 2 1 300\nhit 9 2 1 300")
        _, windows, _, _ = model.run_case(case)
        self.assertEqual(min(window.start for window in windows[0]), -2)
        self.assertEqual(min(window.start for window in windows[1]), -3)

    def test_start_rounds_down_before_the_clip(self):
        # PRE 3 from period 4 gives 1, rounded down to 0, which the clip keeps
        case = case_of("periods 20\nconfig 040 000040 4311\nhit 8 4 1 300\nhit 9 4 1 300")
        _, windows, _, _ = model.run_case(case)
        self.assertEqual(min(window.start for window in windows[0]), 0)
        self.assertEqual(min(window.start for window in windows[1]), 1)

    def test_judging_order_pairs_k_and_k_plus_64(self):
        case = case_of("periods 30\nhit 3 10 1 300\nhit 4 10 1 300\nhit 66 10 1 300\nhit 67 10 1 300")
        _, windows, _, _ = model.run_case(case)
        self.assertEqual([window.channel for window in windows[0]], [66, 3, 67, 4])

    def test_time_radius_field_and_clamp(self):
        self.assertEqual(model.Config(coinc=0x4471).time_radius, 5)
        self.assertEqual(model.Config(coinc=0x4441).time_radius, 4)
        model.set_map_depth(8)
        try:
            self.assertEqual(model.Config(coinc=0x4471).time_radius, 3)
        finally:
            model.set_map_depth(12)

    def test_radius_zero_disables_windows(self):
        case = case_of("periods 30\nconfig 040 000040 4410\nhit 3 10 1 300\nhit 4 10 1 300")
        _, windows, _, _ = model.run_case(case)
        self.assertEqual(windows[0], [])


class OrderErrorTest(unittest.TestCase):

    def test_early_sof_costs_one_order_error(self):
        case = case_of("periods 10\ncut 1 4 20")
        _, over, caps = model.run_partition(case, 1)
        missed = [(capture.period, capture.local) for capture in caps if capture.order_error]
        self.assertEqual(missed, [(5, 0)])
        self.assertNotIn((0, 5), over)
        self.assertIn((1, 5), over)
        self.assertIn((2, 5), over)
        self.assertEqual(model.order_errors(case), 1)

    def test_one_order_error_when_the_next_channel_is_prefetched(self):
        case = case_of("periods 10\ncut 2 4 1")
        _, _, caps = model.run_partition(case, 2)
        self.assertEqual([(capture.period, capture.local) for capture in caps if capture.order_error], [(5, 0)])

    def test_missed_sample_leaves_hit_and_filter_state(self):
        case = case_of("periods 12\ncut 1 4 20\nhit 32 4 3 300\nhit 33 3 1 300")
        prims, _, _ = model.run_partition(case, 1)
        channel0 = [prim for prim in prims if prim.local == 0][0]
        # period 5 is skipped, so the hit counts periods 4 and 6 and ends on the sample of period 7
        self.assertEqual((channel0.start, channel0.tot, channel0.end_edge), (4, 2, 7 * 64))
        channel1 = [prim for prim in prims if prim.local == 1][0]
        self.assertEqual((channel1.start, channel1.tot), (3, 1))

    def test_cut_period_is_incomplete(self):
        case = case_of("periods 10\ncut 3 4 20")
        complete = model.complete_periods(case, 3)
        self.assertFalse(complete[4])
        self.assertTrue(complete[5])

    def test_sample_on_another_channel_is_refused(self):
        with self.assertRaises(ValueError):
            model.run_partition(case_of("periods 10\ncut 0 4 20\nnosof 0 5"), 0)


class BufferTest(unittest.TestCase):

    def test_age_rule(self):
        self.assertFalse(model.sample_good(100, 100, True))
        self.assertTrue(model.sample_good(101, 100, True))
        self.assertTrue(model.sample_good(163, 100, True))
        self.assertFalse(model.sample_good(164, 100, True))
        self.assertFalse(model.sample_good(120, 100, False))

    def test_age_rule_across_the_wrap(self):
        self.assertTrue(model.sample_good(65541, 65530, True))
        self.assertFalse(model.sample_good(65530, 65541, True))

    def test_sample_held_past_a_wrap_is_old(self):
        # 65,566 periods old, which the 16-bit count alone would take for 30
        self.assertFalse(model.sample_good(65536 + 130, 100, True))
        self.assertFalse(model.sample_good(2 * 65536 + 101, 100, True))

    def test_window_held_past_a_wrap_reads_lost(self):
        case = case_of("periods 120\nhit 60 11 1 300\nhit 61 11 1 300")
        _, windows, complete, _ = model.run_case(case)
        window = [window for window in windows[0] if window.channel == 60][0]
        held = model.window_data(case, window, complete, [window.push + 65536] * (window.words + 1))
        self.assertEqual(held, [0x80008000] * (window.words + 1))

    def test_quiet_periods_read_back_at_the_base_level(self):
        case = case_of("periods 20\nquiet 100\nhit 8 2 1 300\nhit 9 2 1 300")
        _, windows, complete, _ = model.run_case(case)
        window = [window for window in windows[0] if window.channel == 8][0]
        words = model.window_data(case, window, complete, [window.push] * (window.words + 1))
        self.assertEqual(words[0], model.base_level(8) << 16 | model.base_level(8))
        self.assertEqual(words[1] & 0xFFFF, model.sample_value(case, 8, 0))

    def test_window_words_from_the_read_period(self):
        case = case_of("periods 120\nhit 60 11 1 300\nhit 61 11 1 300")
        _, windows, complete, _ = model.run_case(case)
        window = [window for window in windows[0] if window.channel == 60][0]
        fresh = model.window_data(case, window, complete, [window.push] * (window.words + 1))
        self.assertEqual(fresh[0] & 0xFFFF, model.sample_value(case, 60, window.start))
        self.assertEqual(fresh[0] >> 16, model.sample_value(case, 60, window.start + 1))
        late = model.window_data(case, window, complete, [window.start + 64] * (window.words + 1))
        self.assertEqual(late[0] & 0xFFFF, 0x8000)
        self.assertEqual(late[0] >> 16, model.sample_value(case, 60, window.start + 1))


class MergerTest(unittest.TestCase):

    def test_lone_primitive_takes_eight_cycles(self):
        case = case_of("periods 12\nhit 40 4 2 300")
        prims, _, _, _ = model.run_case(case)
        order = model.merge_order(prims)
        self.assertEqual(order[0][1] - order[0][0].end_edge, 8)

    def test_burst_keeps_each_group_in_order(self):
        text = "periods 20\n" + "\n".join(f"hit {channel} 5 2 300" for channel in range(128))
        prims, _, _, _ = model.run_case(case_of(text))
        order = model.merge_order(prims)
        self.assertEqual(len(order), 128)
        for group in range(4):
            locals_seen = [prim.local for prim, _ in order if prim.group == group]
            self.assertEqual(locals_seen, sorted(locals_seen))
        self.assertEqual(max(at - prim.end_edge for prim, at in order), 8 + 64 + 1)


class MaskTest(unittest.TestCase):

    def windows(self, text, parity=0):
        _, windows, _, _ = model.run_case(case_of(text))
        return [(window.channel, window.start, window.end) for window in windows[parity]]

    def test_config_line_takes_four_masks(self):
        config = case_of("periods 4\nconfig 040 000040 4411 1 80000000 0 10").config
        self.assertEqual(config.mask, 1 | 1 << 63 | 1 << 100)
        self.assertEqual(case_of("periods 4").config.mask, 0)

    def test_mask_register_replaces_one_word(self):
        change = model.MaskChange("mask", 5, 2, 0xF0)
        self.assertEqual(change.apply(1 << 64 | 1 << 3), 0xF0 << 64 | 1 << 3)
        self.assertEqual(model.MaskChange("presetn", 5).apply(-1 & (1 << 128) - 1), 0)

    def test_flag_stored_before_the_mask_still_opens_a_window(self):
        # Channel 40 in every period, 41 in period 21 alone, and 40's mask in the core from the strobe
        # of period 21's flags: the stored flag of 20 opens 40's window and makes 41 coincident.
        text = "periods 40\nconfig 040 000040 4411\nhit 40 10 20 300\nhit 41 21 1 300\nmask 21 1 100"
        self.assertEqual(self.windows(text), [(40, 16, 25), (41, 16, 25)])

    def test_masked_channel_alone_meets_nothing(self):
        text = "periods 40\nconfig 040 000040 4411\nhit 40 10 20 300\nhit 41 25 1 300\nmask 21 1 100"
        self.assertEqual(self.windows(text), [])

    def test_cleared_mask_lets_new_flags_meet_old_ones(self):
        text = ("periods 40\nconfig 040 000040 4421 00000000 00000100\nhit 40 10 20 300\nhit 41 18 1 300\n"
                "mask 20 1 0")
        self.assertEqual(self.windows(text), [(41, 14, 23), (40, 16, 25)])

    def test_masked_primitive_is_discarded_and_takes_no_slot(self):
        # group 3 first; then 35 (masked) alone, and groups 0 and 2 together two cycles later
        text = ("periods 20\nconfig 040 000040 4410 0 8 0 0\nhit 100 2 2 300\nhit 35 6 2 300\n"
                "hit 4 6 2 300\nhit 68 6 2 300")
        case = case_of(text)
        prims, _, _, _ = model.run_case(case)
        sent, dropped, _ = model.primitive_path(case, prims)
        self.assertEqual([prim.channel for prim, _ in sent], [100, 4, 68])
        self.assertEqual(dropped, [])
        self.assertEqual([at - prim.end_edge for prim, at in sent], [8, 8, 9])

    def test_masked_primitive_dropped_by_a_full_fifo_is_counted(self):
        lines = ["periods 30", "config 040 000040 4410 80000000 0 0 0", "hold_prims 640 1600"]
        lines += [f"hit {channel} 12 2 300" for channel in range(32)]
        case = case_of("\n".join(lines))
        prims, _, _, _ = model.run_case(case)
        sent, dropped, _ = model.primitive_path(case, prims)
        self.assertIn(31, [prim.channel for prim in dropped])
        self.assertNotIn(31, [prim.channel for prim, _ in sent])
        self.assertEqual(len(sent) + len(dropped), 31 + 1)
        self.assertIn("drops " + str(len(dropped)), model.expected_lines(case, "x.case"))

    def test_flag_that_meets_a_change_is_refused(self):
        text = "periods 40\nconfig 040 000040 4411 0 100 0 0\nhit 40 10 20 300\nhit 41 10 20 300\npresetn 15"
        with self.assertRaises(ValueError):
            model.run_case(case_of(text))

    def test_primitive_that_meets_a_change_is_refused(self):
        # the hit of channel 3 ends in period 16 and reaches the merger while its mask changes
        text = "periods 40\nhit 3 12 4 300\nmask 15 0 8"
        with self.assertRaises(ValueError):
            model.expected_lines(case_of(text), "x.case")

    def test_presetn_needs_the_default_configuration(self):
        with self.assertRaises(ValueError):
            model.run_case(case_of("periods 30\nconfig 050 000040 4411\nhit 3 4 1 300\npresetn 10"))

    def test_unmasked_case_keeps_the_release_format(self):
        lines = model.expected_lines(case_of("periods 10\nhit 3 2 1 300"), "x.case")
        self.assertFalse(any(line.startswith("drops") for line in lines))


class CaseFileTest(unittest.TestCase):

    def test_expected_file_names_its_source(self):
        case = case_of("periods 10\nhit 3 2 1 300")
        lines = model.expected_lines(case, "tests/cases/x.case")
        self.assertTrue(lines[0].startswith("# generated by model/roi_model.py"))
        self.assertIn("python3 model/roi_model.py tests/cases/x.case", lines[0])
        self.assertEqual(lines[-1], "end")

    def test_unknown_line_is_an_error(self):
        with self.assertRaises(ValueError):
            case_of("periods 10\nhits 3 2 1 300")

    def test_samples_closer_than_two_cycles_are_refused(self):
        with self.assertRaises(ValueError):
            model.run_partition(case_of("periods 4\nskew 0 2 -10"), 0)


if __name__ == "__main__":
    unittest.main()
