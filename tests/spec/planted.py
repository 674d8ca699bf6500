import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COPIED = ("doc", "model", "rtl/spi_register_pkg.sv", "tests/spec")

FFT = "tests/spec/test_spec_fft.py::"
FIGURES = "tests/spec/test_spec_figures.py::"
BURG = "tests/spec/test_spec_burg.py::"
REGISTERS = "tests/spec/test_spec_registers.py::"
SETTINGS = "tests/spec/test_spec_settings.py::"
DETECTOR = "tests/spec/test_spec_detector.py::"
CANCELLER = "tests/spec/test_spec_canceller.py::"
RULE = [CANCELLER + "test_every_case_of_the_reference_rule[0]", CANCELLER + "test_every_case_of_the_reference_rule[1]"]

ROUND_ODD = "        return (value >> shift) | 1\n"
HALF_UP = "        return (value + (1 << (shift - 1))) >> shift\n"

# name, file, text, replacement, and the tests that must fail on a scratch copy with that one change, having
# passed on the unchanged copy
FAULTS = [
    ("ties rounded up", "tests/spec/spec_fft.py", ROUND_ODD, HALF_UP,
     [FFT + "test_rnd_odd_is_nearest_with_ties_to_odd", FFT + "test_rounding_hardware_forms",
      FFT + "test_rounding_has_zero_mean_error", FFT + "test_halving_stays_inside_18_bits",
      FIGURES + "test_measured_rounding_noise"]),
    ("ties to even", "tests/spec/spec_fft.py", ROUND_ODD, "        return ((value >> shift) + 1) & ~1\n",
     [FFT + "test_half_goes_away_from_zero"]),
    ("exact stage extremes one too wide", "tests/spec/test_spec_fft.py", "    extremes = (-32768, 32767)\n",
     "    extremes = (-32768, 32768)\n", [FFT + "test_exact_stages_stay_inside_18_bits"]),
    ("window rounds half up", "tests/spec/spec_fft.py",
     "    return [rnd_odd(y * w, 17) for y, w in zip(samples, WINDOW)]\n",
     "    return [(y * w + (1 << 16)) >> 17 for y, w in zip(samples, WINDOW)]\n", [FFT + "test_window_on_ties"]),
    ("twiddle rounds half up", "tests/spec/spec_fft.py",
     "    return (sat(rnd_odd(a[0] * w[0] - a[1] * w[1], 17), 18), sat(rnd_odd(a[0] * w[1] + a[1] * w[0], 17), 18))\n",
     "    return (sat((a[0] * w[0] - a[1] * w[1] + (1 << 16)) >> 17, 18),"
     " sat((a[0] * w[1] + a[1] * w[0] + (1 << 16)) >> 17, 18))\n",
     [FFT + "test_twiddle_product_on_a_tie"]),
    ("separation rounds half up", "tests/spec/spec_fft.py",
     "        a = (sat(rnd_odd(zr + mr, 1), 16), sat(rnd_odd(zi - mi, 1), 16))\n",
     "        a = (sat((zr + mr + 1) >> 1, 16), sat((zi - mi + 1) >> 1, 16))\n", [FFT + "test_separation_on_ties"]),
    ("drift of 400 ppm", "tests/spec/test_spec_figures.py",
     "SHORTEST_PERIOD = math.floor(NOMINAL_PERIOD * (1 - 200e-6)) - 1\n",
     "SHORTEST_PERIOD = math.floor(NOMINAL_PERIOD * (1 - 400e-6)) - 1\n", [FIGURES + "test_period_range"]),
    ("K_span 59", "tests/spec/spec_burg.py", "K_CHIRP, K_SPAN, K_ORDER, K_ZERO = 38, 60, 23, 12\n",
     "K_CHIRP, K_SPAN, K_ORDER, K_ZERO = 38, 59, 23, 12\n",
     [FIGURES + "test_cost_constants_are_the_documented_ones", FIGURES + "test_cost_constants_bound_the_schedule"]),
    ("tail one cycle longer", "tests/spec/spec_burg.py", "    return max(21, 2 * (order // 2) + 20)\n",
     "    return max(21, 2 * (order // 2) + 21)\n",
     [FIGURES + "test_cost_constants_bound_the_schedule", FIGURES + "test_throughput_table",
      FIGURES + "test_cost_formula_bounds_every_span"]),
    ("formula without the side term", "tests/spec/spec_burg.py",
     "    training = total + (order - 1) * (total + n) // 2 - n * (order * (order - 1) // 4)\n",
     "    training = total + (order - 1) * total // 2 - n * (order * (order - 1) // 4)\n",
     [FIGURES + "test_cost_formula_bounds_every_span"]),
    ("positions rounded down", "tests/spec/spec_burg.py", "    return sum(-(-(c - m) // 2) for c in used_contexts)\n",
     "    return sum((c - m) // 2 for c in used_contexts)\n",
     [FIGURES + "test_throughput_table", FIGURES + "test_training_positions_against_schedule"]),
    ("early start of one cycle", "tests/spec/spec_burg.py", "EARLY_START = 2\n", "EARLY_START = 1\n",
     [FIGURES + "test_throughput_margins", FIGURES + "test_context_64_figures"]),
    ("worst-case margin", "doc/spec/burg.rst", "3,711 cycles, 589 below", "3,711 cycles, 598 below",
     [FIGURES + "test_worst_case_scene_figure"]),
    ("K_chirp 39", "tests/spec/spec_burg.py", "K_CHIRP, K_SPAN, K_ORDER, K_ZERO = 38, 60, 23, 12\n",
     "K_CHIRP, K_SPAN, K_ORDER, K_ZERO = 39, 60, 23, 12\n",
     [FIGURES + "test_throughput_range_of_context[16]", FIGURES + "test_throughput_range_of_the_registers"]),
    ("budget range", "doc/spec/burg.rst", "that is 2,284 to 4,497", "that is 2,280 to 4,497",
     [FIGURES + "test_throughput_range_of_the_registers"]),
    ("C = 64 schedule", "doc/spec/burg.rst", "repaired in full in 3,356", "repaired in full in 3,357",
     [FIGURES + "test_context_64_figures"]),
    ("no reserve for later spans", "tests/spec/spec_burg.py",
     "        later = sum(zero_cost(l) for _, l in spans[i + 1:])\n", "        later = 0\n",
     [FIGURES + "test_total_stays_within_any_budget_that_fits_the_zero_costs"]),
    ("pass 0 without its first position", "tests/spec/spec_burg.py", "        return sum(used_contexts)\n",
     "        return sum(used_contexts) - len(used_contexts) * 9\n",
     [FIGURES + "test_training_positions_against_schedule"]),
    ("context limit 65", "tests/spec/test_spec_figures.py", "    positions = 2 * (64 - 1)\n",
     "    positions = 2 * (65 - 1)\n", [FIGURES + "test_divider_and_accumulator_widths"]),
    ("halving power 1/4", "tests/spec/spec_noise.py", "HALVING_POWER = 2 * Fraction(1, 2) ** 2\n",
     "HALVING_POWER = Fraction(1, 2) ** 2\n",
     [FIGURES + "test_rounding_noise_table", FIGURES + "test_floor_figures"]),
    ("bin 0 rounds in the separation", "tests/spec/spec_noise.py",
     "            shares.append(0 if mirror == k else odd_after_sum(self.bins[k], self.bins[mirror]))\n",
     "            shares.append(odd_after_sum(self.bins[k], self.bins[mirror]))\n",
     [FIGURES + "test_rounding_noise_over_every_bin"]),
    ("separation share over every bin", "tests/spec/spec_noise.py", "def rounding_table(bins=range(1, 256)):\n",
     "def rounding_table(bins=range(256)):\n", [FIGURES + "test_rounding_noise_table"]),
    ("twiddles not clamped", "tests/spec/spec_fft.py",
     "def clamp_part(value):\n    return max(-LIMIT, min(LIMIT, value))\n",
     "def clamp_part(value):\n    return value\n", [FIGURES + "test_exact_twiddles"]),
    ("rise figure", "doc/spec/fft.rst", "lies about 0.04 dB above", "lies about 0.24 dB above",
     [FIGURES + "test_measured_rounding_noise"]),
    ("denominator without b^2", "tests/spec/spec_burg.py",
     "                denominator += f[n] * f[n] + b[n - 1] * b[n - 1]\n",
     "                denominator += f[n] * f[n]\n", [BURG + "test_sums_never_need_saturation[0]"]),
    ("divider limit one lower", "tests/spec/spec_burg.py",
     "    quotient = min((top << 17) // bottom, K_MAX)\n", "    quotient = min((top << 17) // bottom, K_MAX - 1)\n",
     [BURG + "test_divider_limit_only_for_equal_operands", BURG + "test_divider_byte_shift"]),
    ("divider keeps 25 bits", "tests/spec/spec_burg.py", "    shift = max(0, denominator.bit_length() - 24)\n",
     "    shift = max(0, denominator.bit_length() - 25)\n", [BURG + "test_divider_byte_shift"]),
    ("eight radix-4 steps", "tests/spec/test_spec_burg.py", "        for step in range(9):\n",
     "        for step in range(8):\n", [BURG + "test_radix4_restoring_division"]),
    ("cross-fade step over L", "tests/spec/spec_burg.py", "    step = (1 << 17) // (length + 1)\n",
     "    step = (1 << 17) // (length + 2)\n", [BURG + "test_cross_fade_step_from_the_divider[64]"]),
    ("subtract from 2^(s-1)", "tests/spec/test_spec_burg.py",
     "            assert ((1 << (shift - 1)) - 1 - value) >> shift == -rnd(value, shift)\n",
     "            assert ((1 << (shift - 1)) - value) >> shift == -rnd(value, shift)\n",
     [BURG + "test_negated_rounding_by_subtraction"]),
    ("prediction one cycle later", "tests/spec/test_spec_burg.py", "        return 4 * n + 12\n",
     "        return 4 * n + 13\n", [BURG + "test_prediction_taps_arrive_in_time"]),
    ("three backward multipliers", "doc/spec/burg.rst", "   * - 5 to 8\n", "   * - 5 to 7\n",
     [BURG + "test_multiplier_table"]),
    ("16-bit recursion", "tests/spec/spec_burg.py", "        v.append(sat(-rnd(total, 17 - exponent), 18))\n",
     "        v.append(sat(-rnd(total, 17 - exponent), 16))\n", [BURG + "test_full_scale_tone_keeps_18_bits[32000]"]),
    ("context reset 24", "doc/interface.rst", "     - 0x0010_1410\n", "     - 0x0010_1810\n",
     [REGISTERS + "test_model_defaults_are_register_reset_values"]),
    ("guard field from bit 9", "tests/spec/spec_registers.py",
     '    "guard": ("DETECT_CONFIG", 15, 8, "guard", (0, 128)),\n',
     '    "guard": ("DETECT_CONFIG", 15, 9, "guard", (0, 128)),\n',
     [REGISTERS + "test_field_layout_in_document[guard]"]),
    ("context range from 21", "tests/spec/spec_registers.py",
     '    "context_length": ("REPAIR_CONFIG", 14, 8, "context", (16, 64)),\n',
     '    "context_length": ("REPAIR_CONFIG", 14, 8, "context", (21, 64)),\n',
     [REGISTERS + "test_reset_value_inside_stated_range[context_length]"]),
    ("side offset moved", "rtl/spi_register_pkg.sv", "ADDRESS_SIDE_OFFSET = 7'h23;", "ADDRESS_SIDE_OFFSET = 7'h27;",
     [REGISTERS + "test_addresses_match_package"]),
    ("counter row one short", "doc/interface.rst", "   * - 0x30 to 0x3E, 0x40\n", "   * - 0x30 to 0x3D, 0x40\n",
     [REGISTERS + "test_counter_row_covers_counter_table"]),
    ("reboot key", "rtl/spi_register_pkg.sv", "REBOOT_KEY = 32'hB007_B007;", "REBOOT_KEY = 32'hB007_B008;",
     [REGISTERS + "test_identification_and_reboot_key"]),
    ("PHY interrupt bit", "rtl/spi_register_pkg.sv", "IRQ_PHY = 4;", "IRQ_PHY = 3;",
     [REGISTERS + "test_interrupt_sources"]),
    ("source MAC reset", "rtl/spi_register_pkg.sv", "48'h0200_0000_0001", "48'h0200_0000_0002",
     [REGISTERS + "test_network_reset_values"]),
    ("packet interval 15 bits", "rtl/spi_register_pkg.sv", "    logic [15:0] packet_interval;\n",
     "    logic [14:0] packet_interval;\n", [REGISTERS + "test_copy_widths_match_package"]),
    ("buffer status in proc", "doc/interface.rst", "     - RO\n     - 0\n     - mem\n",
     "     - RO\n     - 0\n     - proc\n", [REGISTERS + "test_status_registers"]),
    ("handovers 32 bits", "doc/interface.rst", "     - master handovers to the other side, 16 bits\n",
     "     - master handovers to the other side\n", [REGISTERS + "test_counters"]),
    ("DC_CONFIG left out of the set", "doc/interface.rst", "``FFT_CONFIG`` and ``DC_CONFIG``. The set is taken",
     "and ``FFT_CONFIG``. The set is taken", [REGISTERS + "test_proc_set_is_the_documented_set"]),
    ("six address registers", "doc/interface.rst", "takes all seven into use together",
     "takes all six into use together", [REGISTERS + "test_network_set_is_seven_registers"]),
    ("set taken at chirp 1", "tests/spec/spec_registers.py", "            if payload == 0:\n",
     "            if payload == 1:\n", [SETTINGS + "test_model_takes_the_set_at_chirp_zero[0]"]),
    ("write in the tick cycle counts", "tests/spec/spec_registers.py",
     '    ordered = sorted(enumerate(events), key=lambda item: (item[1][0], item[1][1] != "tick", item[0]))\n',
     '    ordered = sorted(enumerate(events), key=lambda item: (item[1][0], item[1][1] == "tick", item[0]))\n',
     [SETTINGS + "test_write_in_the_tick_cycle_waits_a_frame"]),
    ("reset keeps the set", "tests/spec/spec_registers.py",
     "            registers = reset_settings()\n            current = processing(registers)\n",
     "            registers = reset_settings()\n",
     [SETTINGS + "test_reset_restores_the_reset_set_until_chirp_zero"]),
    ("header from the set at the transform", "tests/spec/test_spec_settings.py",
     "metadata_words(status, 0, chosen))\n", "metadata_words(status, 0, results[index + 2][2]))\n",
     [SETTINGS + "test_header_reports_the_set_of_its_own_chirp"]),
    ("cut chirp keeps bit 1 clear", "doc/spec/detector.rst",
     "   * - window cut short, list incomplete\n     - count 0, overflow 0\n     - tick flags with bits 0 and 1 set\n",
     "   * - window cut short, list incomplete\n     - count 0, overflow 0\n     - tick flags with bit 0 set\n",
     [DETECTOR + "test_release_at_the_next_tick_sets_both_lost_bits"]),
    ("strobe 72 cycles after the window", "doc/spec/capture.rst", "exactly\n64 proc cycles",
     "exactly\n72 proc cycles", [DETECTOR + "test_window_flag_timing_figures"]),
    ("time-out in µs", "doc/spec/frame_buffer.rst", "8,192 cycles (82 µs)", "8,192 cycles (80 µs)",
     [DETECTOR + "test_frame_close_time_out"]),
    ("canceller halves up", "tests/spec/spec_canceller.py", "    return rnd_odd(x - r, 1)\n",
     "    return (x - r + 1) >> 1\n",
     [CANCELLER + "test_random_parts_against_exact_half", CANCELLER + "test_half_lsb_ties_go_to_odd"]),
    ("canceller judges the other side", "tests/spec/spec_canceller.py", "    side = unit\n", "    side = 1 - unit\n",
     RULE + [CANCELLER + "test_own_side_bits_of_the_record_table"]),
    ("handover keeps the reference", "tests/spec/spec_canceller.py",
     "    blocking = own_side_bits(unit) | (1 << FLAG_NO_SIDE) | (1 << FLAG_HANDOVER) | (1 << FLAG_TIMEBASE_STEP)\n",
     "    blocking = own_side_bits(unit) | (1 << FLAG_NO_SIDE) | (1 << FLAG_TIMEBASE_STEP)\n", RULE),
    ("record frame not compared", "tests/spec/spec_canceller.py", "record.frame == frame & 0xFFFF and ", "",
     [CANCELLER + "test_record_of_another_frame_is_no_reference"]),
    ("record written only when enabled", "tests/spec/spec_canceller.py",
     "        self.records[lane] = record_of(self.unit, frame, chirp, flags)\n",
     "        self.records[lane] = record_of(self.unit, frame, chirp, flags) if enable else self.records[lane]\n",
     RULE + [CANCELLER + "test_enable_clear_passes_every_word_and_still_writes_the_reference"]),
    ("proc reset keeps the records", "tests/spec/spec_canceller.py",
     "        self.records = [replace(record, valid=False) for record in self.records]\n",
     "        self.records = list(self.records)\n",
     RULE + [CANCELLER + "test_proc_reset_keeps_the_memory_and_clears_every_valid_bit"]),
    ("byte 25 bits swapped", "tests/spec/spec_canceller.py",
     "int(record.zero_filled) << 16 | int(record.deadline_hit) << 17",
     "int(record.zero_filled) << 17 | int(record.deadline_hit) << 16",
     RULE + [CANCELLER + "test_header_bytes_24_and_25_and_flags_12_and_13"]),
    ("transform rounding noise 0.537", "tests/spec/test_spec_canceller.py", "ROUNDING = 0.437\n", "ROUNDING = 0.537\n",
     [CANCELLER + "test_noise_alone_falls_by_the_stated_figure"]),
]


def make_copy(folder):
    if folder.exists():
        shutil.rmtree(folder)
    for item in COPIED:
        source = ROOT / item
        target = folder / item
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, target)


def run_tests(folder, tests):
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", *tests], cwd=folder,
                            capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    return result.returncode, lines[-1] if lines else result.stderr.strip()[-200:]


def plant(index, fault, build):
    name, relative, text, replacement, tests = fault
    folder = build / f"fault{index:02d}"
    make_copy(folder)
    path = folder / relative
    content = path.read_text()
    if content.count(text) != 1:
        return name, relative, None, f"text found {content.count(text)} times"
    path.write_text(content.replace(text, replacement))
    code, summary = run_tests(folder, tests)
    return name, relative, code, summary


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "spec-planted"
    build.mkdir(parents=True, exist_ok=True)
    everything = sorted({test for *_, tests in FAULTS for test in tests})
    make_copy(build / "unchanged")
    code, summary = run_tests(build / "unchanged", everything)
    print(f"unchanged copy, {len(everything)} tests: exit {code}, {summary}")
    missed = code != 0
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda item: plant(item[0], item[1], build), enumerate(FAULTS)))
    for name, relative, code, summary in results:
        caught = code not in (None, 0) and "failed" in summary
        missed |= not caught
        print(f"{'caught' if caught else 'MISSED'}  {name} ({relative}): {summary}")
    print(f"{sum(1 for *_, code, summary in results if code not in (None, 0) and 'failed' in summary)} of "
          f"{len(results)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
