#!/usr/bin/env python3
"""Write a shift-mode testbench for a netlist from the chains that scan_chains.py found.

Usage: scan_bench.py CHAINS_JSON BENCH_SV [--period NS]
"""
import argparse
import json
import sys

HOLDS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "apb_presetn": 1}
REQUIRED_HOLDS = ("test_mode", "scan_en")


def reference(parts):
    """Hierarchical name of a cell below the bench, escaped names closed by a space."""
    return ".".join(part + " " if part.startswith("\\") else part for part in parts)


def flatten(chain, blocks):
    """Scan cells of a chain in shift order, as (instance path, inversions from scan_in modulo 2)."""
    cells = []
    for cell in chain["cells"]:
        if isinstance(cell, list):
            cells.append(([cell[0]], cell[1]))
            continue
        inner = blocks[cell["block"]][cell["chain"]]
        for parts, parity in flatten(inner, blocks):
            cells.append(([cell["instance"]] + parts, parity ^ cell["parity"]))
    return cells


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("bench")
    parser.add_argument("--period", type=float, default=40.0)
    args = parser.parse_args(argv)

    design = json.load(open(args.chains))
    chains = design["chains"]
    broken = [chain["scan_in"] for chain in chains if chain["error"]]
    if broken:
        print(f"FAIL chains without an end: {', '.join(broken)}")
        return 1
    inputs = {port["name"]: port["width"] for port in design["ports"] if port["direction"] == "input"}
    outputs = {port["name"]: port["width"] for port in design["ports"] if port["direction"] != "input"}
    missing = [name for name in REQUIRED_HOLDS if name not in inputs]
    if missing:
        print(f"FAIL {design['top']} has no {', '.join(missing)}")
        return 1
    scan_in = chains[0]["scan_in"].split("[")[0]
    scan_out = chains[0]["scan_out"].split("[")[0]
    shift_clock = design["shift_clock"]
    other_clocks = [name for name in design["clocks"] if name != shift_clock and name in inputs]
    holds = {name: value for name, value in HOLDS.items() if name in inputs}
    free = [name for name in inputs if name not in holds and name not in design["clocks"] and name != scan_in]

    cells = [flatten(chain, design["blocks"]) for chain in chains]
    lengths = [len(chain_cells) for chain_cells in cells]
    for chain, length in zip(chains, lengths):
        if length != chain["length"]:
            print(f"FAIL {chain['scan_in']}: {length} cells listed for {chain['length']} flops")
            return 1
    longest = max(lengths)
    stream = 2 * longest + 32
    cycles = stream + 2 * longest
    period = args.period

    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("module scan_bench;")
    add("")
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int STREAM = {stream};")
    add(f"  localparam int LOAD = {longest};")
    add(f"  localparam int CYCLES = {cycles};")
    add(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    add(f"  localparam bit INVERTING [CHAINS] = '{{{', '.join(str(chain['inverting']) for chain in chains)}}};")
    bits = ", ".join(chain["scan_in"].split("[")[1][:-1] for chain in chains)
    add(f"  localparam int SCAN_BIT [CHAINS] = '{{{bits}}};")
    add("")

    # ports
    for name, width in inputs.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        value = holds.get(name, 0)
        add(f"  logic {vector}{name} = {width}'d{value};")
    for name, width in outputs.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        add(f"  wire {vector}{name};")
    add("")
    connections = ",\n".join(f"    .{name}({name})" for name in list(inputs) + list(outputs))
    add(f"  {design['top']} dut (\n{connections}\n  );")
    add("")

    # clocks that shift mode must not use
    if other_clocks:
        add("  // Clocks other than the shift clock run at unrelated periods, so that a clock multiplexer that misses")
        add("  // the shift clock shows up as mismatches.")
        for index, name in enumerate(other_clocks):
            add(f"  always #{period * (0.19 + 0.07 * index):.3f} {name} = ~{name};")
        add("")

    add("  bit driven [CHAINS][CYCLES + 1];")
    add("  int checked [CHAINS];")
    add("  int mismatches [CHAINS];")
    add("  int peeked;")
    add("  int peek_errors;")
    add("  int shifts;")
    add("  bit [31:0] lfsr [CHAINS];")
    add("")

    add("  function automatic bit pattern(int chain, int cycle);")
    add("    if (cycle < STREAM) begin")
    add("      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};")
    add("      return lfsr[chain][0];")
    add("    end")
    add("    if (cycle < STREAM + LOAD) return ((cycle - STREAM) >> 1) & 1;")
    add("    return ((cycle - STREAM + 1) >> 1) & 1;")
    add("  endfunction")
    add("")

    add("  task automatic peek(int chain, int position, bit parity, logic value);")
    add("    int source;")
    add("    source = shifts - 1 - position;")
    add("    if (source < 0) return;")
    add("    peeked++;")
    add("    if (value !== (driven[chain][source] ^ parity)) begin")
    add("      peek_errors++;")
    add("      if (peek_errors <= 10)")
    add("        $display(\"chain %0d cell %0d after %0d shifts: holds %b, expected %b\",")
    add("                 chain, position, shifts, value, driven[chain][source] ^ parity);")
    add("    end")
    add("  endtask")
    add("")

    add("  task automatic peek_all;")
    for chain_index, chain_cells in enumerate(cells):
        for position, (parts, parity) in enumerate(chain_cells):
            add(f"    peek({chain_index}, {position}, {parity}, dut.{reference(parts)}.Q);")
    add("  endtask")
    add("")

    add("  initial begin")
    add("    int source;")
    add("    int failures;")
    for index in range(len(chains)):
        add(f"    lfsr[{index}] = 32'h{(0x1D872B41 * (index + 1)) & 0xFFFFFFFF or 1:08x};")
    add(f"    {shift_clock} = 1'b0;")
    add("")
    add("    for (int cycle = 0; cycle <= CYCLES; cycle++) begin")
    add("      shifts = cycle;")
    add(f"      #{period / 8:.3f};")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        driven[chain][cycle] = pattern(chain, cycle);")
    add(f"        {scan_in}[SCAN_BIT[chain]] = driven[chain][cycle];")
    add("      end")
    for name in free:
        words = ", ".join(["$urandom"] * ((inputs[name] + 31) // 32))
        add(f"      {name} = {{{words}}};")
    add(f"      #{period / 8:.3f};")
    add("")
    add("      // a chain of n cells gives back on its output the bit it took n cycles before")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        source = cycle - LENGTH[chain];")
    add("        if (source < 0) continue;")
    add("        checked[chain]++;")
    add(f"        if ({scan_out}[SCAN_BIT[chain]] !== (driven[chain][source] ^ INVERTING[chain])) begin")
    add("          mismatches[chain]++;")
    add("          if (mismatches[chain] <= 5)")
    add(f"            $display(\"chain %0d cycle %0d: {scan_out}[%0d] is %b, expected %b\", chain, cycle,")
    add(f"                     SCAN_BIT[chain], {scan_out}[SCAN_BIT[chain]], driven[chain][source] ^ INVERTING[chain]);")
    add("        end")
    add("      end")
    add("")
    add("      // random state after the stream, the loaded pattern, then the same pattern one place on")
    add("      if (cycle == STREAM || cycle == STREAM + LOAD || cycle == CYCLES) peek_all();")
    add("      if (cycle == CYCLES) break;")
    add("")
    add(f"      #{period / 4:.3f} {shift_clock} = 1'b1;")
    add(f"      #{period / 2:.3f} {shift_clock} = 1'b0;")
    add("    end")
    add("")
    add("    failures = peek_errors;")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add(f"      $display(\"chain %0d ({scan_in}[%0d]): %0d cells, %0d bits checked, %0d mismatches\",")
    add("               chain, SCAN_BIT[chain], LENGTH[chain], checked[chain], mismatches[chain]);")
    add("      failures += mismatches[chain];")
    add("      if (checked[chain] < LENGTH[chain] + 1) failures++;")
    add("    end")
    add("    $display(\"cells peeked: %0d, wrong: %0d\", peeked, peek_errors);")
    add(f"    if (peeked != 3 * {sum(lengths)}) failures++;")
    add("    if (failures == 0) begin")
    add("      $display(\"SCAN PASS\");")
    add("    end else begin")
    add("      $display(\"SCAN FAIL\");")
    add("      $error(\"%0d faults in shift\", failures);")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")

    with open(args.bench, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.bench}: {len(chains)} chains, longest {longest}, {cycles} shift cycles; "
          f"held {', '.join(f'{name}={value}' for name, value in holds.items())}; "
          f"other clocks {', '.join(other_clocks) or 'none'}; {len(free)} inputs random")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
