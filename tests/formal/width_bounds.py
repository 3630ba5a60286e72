#!/usr/bin/env python3
"""Value ranges of the narrowed partition registers"""

import argparse
import pathlib
import re
import sys

SAMPLE_BITS = 12
CHIP_BITS = 4
AMPLITUDE_BITS = 8
TAPS = 32
SHIFT = 6
ELEMENTS = 8


def signed_values(bits):
    return range(-(1 << (bits - 1)), 1 << (bits - 1))


def product_range(a_bits, b_bits):
    products = [a * b for a in signed_values(a_bits) for b in signed_values(b_bits)]
    return min(products), max(products)


def add(first, second):
    return first[0] + second[0], first[1] + second[1]


def subtract(first, second):
    return first[0] - second[1], first[1] - second[0]


def scale(span, count):
    return span[0] * count, span[1] * count


def corner_product(first, second):
    corners = [a * b for a in first for b in second]
    return min(corners), max(corners)


def fits_signed(span, bits):
    return -(1 << (bits - 1)) <= span[0] and span[1] < (1 << (bits - 1))


def fits_unsigned(span, bits):
    return 0 <= span[0] and span[1] < (1 << bits)


def localparam(text, name, path):
    match = re.search(rf"localparam int {name}\s*=\s*([^;]+);", text)
    if not match:
        sys.exit(f"width bounds: no localparam {name} in {path}")
    return match.group(1).strip()


def kept_bits(text, path):
    """Widths of I and Q that the banks keep, from their load of a value"""
    match = re.search(r"\{stored\[l\]\[(\d+):(\d+)\], stored\[l\]\[(\d+):(\d+)\]\}", text)
    if not match:
        sys.exit(f"width bounds: no load of the kept bits in {path}")
    i_high, i_low, q_high, q_low = (int(group) for group in match.groups())
    if i_low != 16 or q_low != 0:
        sys.exit(f"width bounds: the kept bits of {path} do not start at bits 16 and 0")
    return i_high - i_low + 1, q_high - q_low + 1


def stored_fits(span, kept, top_positive):
    """Whether every value of span comes back after the bits above kept are
    dropped and formed again from the kept ones

    Q takes its sign from the top kept bit. I does too, except for the one
    value with only that bit set, which the range of I makes positive.
    """
    dropped = 0xFFFF ^ ((1 << kept) - 1)
    for value in range(span[0], span[1] + 1):
        word = value & 0xFFFF
        low = word & ((1 << kept) - 1)
        sign = bool(low >> (kept - 1))
        if top_positive and low == 1 << (kept - 1):
            sign = False
        if (low | (dropped if sign else 0)) != word:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", type=pathlib.Path, help="folder of the partition RTL")
    arguments = parser.parse_args()

    # Read the widths from the RTL
    texts = {}
    for unit in ("lane", "despreader", "rebuild", "banks"):
        path = arguments.rtl / f"laurel_corr_{unit}.sv"
        texts[unit] = (path, path.read_text())
    lane_path, lane = texts["lane"]
    despreader_path, despreader = texts["despreader"]
    rebuild_path, rebuild = texts["rebuild"]
    banks_path, banks = texts["banks"]
    product_q_bits = int(localparam(lane, "PRODUCT_Q_BITS", lane_path))
    accumulator_q_bits = int(localparam(lane, "ACCUMULATOR_Q_BITS", lane_path))
    absolute_q_bits = int(localparam(lane, "ABSOLUTE_Q_BITS", lane_path))
    product_bits = int(localparam(despreader, "PRODUCT_BITS", despreader_path))
    total_bits = int(localparam(despreader, "TOTAL_BITS", despreader_path))
    term_i_bits = int(localparam(rebuild, "TERM_I_BITS", rebuild_path))
    sum_rule = localparam(rebuild, "SUM_BITS", rebuild_path)
    sum_match = re.fullmatch(r"\(LANES <= 3\) \? (\d+) : (\d+)", sum_rule)
    if not sum_match:
        sys.exit(f"width bounds: SUM_BITS of {rebuild_path} is not of the form (LANES <= 3) ? A : B")
    sum_bits = {3: int(sum_match.group(1)), 4: int(sum_match.group(2))}
    kept_i, kept_q = kept_bits(banks, banks_path)

    # Enumerate the products of one tap
    print("width bounds: enumerating 12-bit samples by 4-bit chips")
    sample_chip = product_range(SAMPLE_BITS, CHIP_BITS)
    tap_i = add(sample_chip, sample_chip)
    tap_q = subtract(sample_chip, sample_chip)
    element_i = scale(tap_i, TAPS)
    element_q = scale(tap_q, TAPS)
    stored_i = (element_i[0] >> SHIFT, element_i[1] >> SHIFT)
    stored_q = (element_q[0] >> SHIFT, element_q[1] >> SHIFT)
    absolute_q = (0, max(-element_q[0], element_q[1]))

    # Multiply stored values of one part, at the corners of their ranges
    product_i = corner_product(stored_i, stored_i)
    product_q = corner_product(stored_q, stored_q)
    products = (min(product_i[0], product_q[0]), max(product_i[1], product_q[1]))
    total = add(scale(product_i, ELEMENTS), scale(product_q, ELEMENTS))

    # Enumerate the amplitudes by chips of the rebuild
    print("width bounds: enumerating 8-bit amplitudes by 4-bit chips")
    amplitude_chip = product_range(AMPLITUDE_BITS, CHIP_BITS)
    part_i = subtract(amplitude_chip, amplitude_chip)
    part_q = add(amplitude_chip, amplitude_chip)
    term_i = add(part_i, part_i)
    term_q = add(part_q, part_q)
    term = (min(term_i[0], term_q[0]), max(term_i[1], term_q[1]))

    # Compare each range with its width
    rows = [
        ("stored I", stored_i, f"{kept_i} kept", stored_fits(stored_i, kept_i, True)),
        ("stored Q", stored_q, f"{kept_q} kept", stored_fits(stored_q, kept_q, False)),
        ("lane product_q", tap_q, product_q_bits, fits_signed(tap_q, product_q_bits)),
        ("lane accumulator_q", element_q, accumulator_q_bits, fits_signed(element_q, accumulator_q_bits)),
        ("lane absolute_q", absolute_q, absolute_q_bits, fits_unsigned(absolute_q, absolute_q_bits)),
        ("despreader product", products, product_bits, fits_signed(products, product_bits)),
        ("despreader total", total, total_bits, fits_signed(total, total_bits)),
        ("rebuild term_i", term_i, term_i_bits, fits_signed(term_i, term_i_bits)),
    ]
    for lanes in (3, 4):
        sums = scale(term, lanes)
        rows.append((f"rebuild sums of {lanes} lanes", sums, sum_bits[lanes], fits_signed(sums, sum_bits[lanes])))

    failed = 0
    for name, span, width, good in rows:
        verdict = "fits" if good else "too narrow"
        failed += not good
        print(f"{name:26} {span[0]:>15,} to {span[1]:>15,}  {str(width):>8} bits  {verdict}")
    for name, span, width, good in rows:
        if not good:
            print(f"width bounds: {name} does not fit {width} bits")
    if failed:
        print(f"width bounds: FAIL, {failed} of {len(rows)} ranges do not fit the widths of {arguments.rtl}")
        return 1
    print(f"width bounds: PASS, {len(rows)} ranges fit the widths of {arguments.rtl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
