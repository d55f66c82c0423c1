#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutate_rx_fifo.py    Write one mutant of the receive FIFO
# ----------------------------------------------------------------------------

import re
import sys

# Each mutant is a list of exact text replacements. Every old text must be
# found exactly once, so a change of the RTL stops the run instead of
# letting it check some other mutant.
MUTANTS = {
    # MU-2: settled_safe stuck at 1 where it is read, at the held copy's load
    "settled_safe_stuck_1": [
        ("    end else if (settled_safe) begin\n", "    end else if (1'b1) begin\n"),
    ],
    # MU-3: the link reset branch leaves count_toggle as it is
    "count_toggle_no_reset": [
        ("  always_ff @(posedge count_clock or negedge link_reset_n) begin\n"
         "    if (!link_reset_n) begin\n"
         "      count_toggle  <= 1'b0;\n"
         "      count_recent  <= 1'b0;\n",
         "  always_ff @(posedge count_clock or negedge link_reset_n) begin\n"
         "    if (!link_reset_n) begin\n"
         "      count_recent  <= 1'b0;\n"),
    ],
    # Observable mutant: bit 0 of the read pointer inverted at the head load
    "read_pointer_bit": [
        ("      head_hit <= entry[read_binary[AW-1:0]];\n",
         "      head_hit <= entry[read_binary[AW-1:0] ^ 1'b1];\n"),
    ],
}

# Identifier counts that a mutant relies on. settled_safe is declared,
# assigned twice and read once, so the stuck value at its one reader is the
# stuck net.
GUARDS = {
    "settled_safe_stuck_1": ("settled_safe", 4),
}

MODULE_OLD = "module rx_fifo #("
MODULE_NEW = "module rx_fifo_mutant #("


def replace_once(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate_rx_fifo: expected one match in {source}, found {count}:\n{old}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit("usage: mutate_rx_fifo.py {" + "|".join(MUTANTS) + "} RX_FIFO.sv OUT.sv")
    name, source, target = sys.argv[1:]

    with open(source) as handle:
        original = handle.read()

    if name in GUARDS:
        word, expected = GUARDS[name]
        found = len(re.findall(rf"\b{word}\b", original))
        if found != expected:
            sys.exit(f"mutate_rx_fifo: {word} appears {found} times in {source}, expected {expected}")

    text = original
    for old, new in MUTANTS[name]:
        text = replace_once(text, old, new, source)
    text = replace_once(text, MODULE_OLD, MODULE_NEW, source)

    with open(target, "w") as handle:
        handle.write(f"// {name}, written from {source} by mutate_rx_fifo.py\n")
        handle.write(text)
    print(f"mutate_rx_fifo: {name}: {len(MUTANTS[name])} change(s) -> {target}")


if __name__ == "__main__":
    main()
