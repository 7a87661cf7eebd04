#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chain trace and shift testbench of a netlist
# ============================================================================
"""Trace every scan chain of a gate-level netlist from its scan_in port
to its scan_out port, and write a testbench that shifts a pattern
through all chains at once and checks it at the scan outputs.

A chain's length and polarity come from the trace. A scan flop that
stores its scan input inverted (a QN-only cell) and an inverter on a
scan wire each invert the pattern once.
"""

import argparse
import random
import re
import sys

from cell_library import read_liberty
from flat_netlist import read_netlist

SCAN_DATA = "SI"
SCAN_ENABLE = "SE"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


def evaluate(function, values):
    """Value of a Liberty function for the pin values given."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                        lambda match: match.group(1) if match.group(1) in ("not", "and", "or")
                        else str(int(values[match.group(1)])), expression)
    return bool(eval(expression))


def scan_inversion(cell):
    """Whether the output of a scan flop in shift mode is the inverse of
    the scan input that it took, or None where the output does not
    follow the scan input alone."""
    flop = cell.flops[0]
    state, complement = (flop["state"] + [None])[:2]
    output = cell.outputs[0]
    results = set()
    for scan_value in (False, True):
        for data_value in (False, True):
            values = {pin: False for pin in cell.inputs}
            values.update({SCAN_ENABLE: True, SCAN_DATA: scan_value, "D": data_value})
            stored = evaluate(flop["next_state"], values)
            values = {state: stored}
            if complement:
                values[complement] = not stored
            results.add((scan_value, evaluate(cell.functions[output], values)))
    if results == {(False, False), (True, True)}:
        return False
    if results == {(False, True), (True, False)}:
        return True
    return None


class ChainTracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = netlist.loads()
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin in cell.outputs if cell else []:
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)
        self.assign_loads = {}
        for target, source in netlist.assigns:
            self.assign_loads.setdefault(source, []).append(target)
        self.scan_flops = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is not None and cell.is_flop and SCAN_DATA in cell.inputs and SCAN_ENABLE in cell.inputs:
                self.scan_flops[name] = cell

    def single_input(self, name):
        master = self.netlist.instances[name][0]
        cell = self.cells.get(master)
        return cell.single_input_function() if cell else None

    def next_stops(self, net):
        """Scan inputs and scan_out ports that a net reaches through
        buffers and inverters, each with the inversion on the way."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output" and net.startswith(SCAN_OUT + "["):
                stops.append(("port", net, inverted))
            for target in self.assign_loads.get(net, []):
                pending.append((target, inverted))
            for name, pin in self.loads.get(net, []):
                if name in self.scan_flops and pin == SCAN_DATA:
                    stops.append(("flop", name, inverted))
                    continue
                kind = self.single_input(name)
                if kind:
                    cell = self.cells[self.netlist.instances[name][0]]
                    output = self.netlist.instances[name][1].get(cell.outputs[0])
                    if output:
                        pending.append((output, inverted ^ (kind == "inverter")))
        return stops

    def enable_source(self, name):
        """Port that drives a scan flop's scan enable through buffers and
        inverter pairs, or None."""
        net = self.netlist.instances[name][1].get(SCAN_ENABLE)
        inverted = False
        for _ in range(64):
            if net is None:
                return None
            if self.netlist.ports.get(net) == "input":
                return None if inverted else net
            if net not in self.drivers:
                return None
            driver, _ = self.drivers[net]
            kind = self.single_input(driver)
            if kind is None:
                return None
            inverted ^= kind == "inverter"
            cell = self.cells[self.netlist.instances[driver][0]]
            net = self.netlist.instances[driver][1].get(cell.inputs[0])
        return None

    def trace(self, index):
        """Flops of chain index in shift order, whether the chain inverts,
        and the fault that stopped the trace, if any."""
        net = "%s[%d]" % (SCAN_IN, index)
        target = "%s[%d]" % (SCAN_OUT, index)
        flops = []
        visited = set()
        inverted = False
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = SCAN_IN if not flops else "flop %s" % flops[-1]
                if not stops:
                    return flops, inverted, "broken after %s: no scan input or scan_out reached" % where
                names = ", ".join(stop[1] for stop in stops[:4])
                return flops, inverted, "forks after %s into %s" % (where, names)
            kind, name, wire_inversion = stops[0]
            inverted ^= wire_inversion
            if kind == "port":
                if name != target:
                    return flops, inverted, "ends at %s" % name
                return flops, inverted, None
            if name in visited:
                return flops, inverted, "loops back to flop %s" % name
            visited.add(name)
            cell = self.scan_flops[name]
            flop_inversion = scan_inversion(cell)
            if flop_inversion is None:
                return flops, inverted, "flop %s (%s) does not shift its scan input" % (name, cell.name)
            inverted ^= flop_inversion
            flops.append(name)
            net = self.netlist.instances[name][1].get(cell.outputs[0])
            if net is None:
                return flops, inverted, "flop %s has no output net" % name


def port_list(netlist):
    """Ports of the netlist as (name, direction, width)."""
    ports = {}
    for bit, direction in netlist.ports.items():
        base = bit.split("[")[0]
        ports.setdefault(base, direction)
    return [(name, direction, netlist.widths.get(name)) for name, direction in sorted(ports.items())]


def write_bench(path, netlist, chains, clocks, enable, period_ns, seed):
    # Twice the longest chain, so that every chain is filled and emptied.
    shifts = 2 * max(len(flops) for flops, _, _ in chains) + 8
    generator = random.Random(seed)
    patterns = []
    for _ in chains:
        bits = "0011" + "".join(generator.choice("01") for _ in range(shifts - 4))
        patterns.append(bits[::-1])

    lines = [
        "// Generated by scripts/scan_shift.py from %s" % netlist.name,
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        "  localparam int CHAINS = %d;" % len(chains),
        "  localparam int SHIFTS = %d;" % shifts,
        "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(len(flops)) for flops, _, _ in chains),
        "  localparam bit INVERT [CHAINS] = '{%s};" % ", ".join(str(int(inverted)) for _, inverted, _ in chains),
        "  localparam logic [SHIFTS-1:0] PATTERN [CHAINS] = '{",
        ",\n".join("    %d'b%s" % (shifts, bits) for bits in patterns),
        "  };",
        "",
    ]
    connections = []
    for name, direction, width in port_list(netlist):
        span = "[%d:%d] " % width if width else ""
        if name in clocks:
            lines.append("  logic %s%s = 1'b0;" % (span, name))
        elif name == enable:
            lines.append("  logic %s%s = 1'b1;" % (span, name))
        elif direction == "input":
            lines.append("  logic %s%s = '0;" % (span, name))
        else:
            lines.append("  wire  %s%s;" % (span, name))
        connections.append("    .%s(%s)" % (name, name))
    lines += [
        "",
        "  // every clock at the shift period, in phase",
        "  always #(%s / 2.0) begin" % period_ns,
    ]
    lines += ["    %s = !%s;" % (clock, clock) for clock in clocks]
    lines += [
        "  end",
        "",
        "  %s dut (" % netlist.name,
        ",\n".join(connections),
        "  );",
        "",
        "  int mismatches [CHAINS];",
        "  int checked    [CHAINS];",
        "",
        "  initial begin",
        "    int failed;",
        "    logic expected;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      mismatches[c] = 0;",
        "      checked[c]    = 0;",
        "    end",
        "    for (int k = 0; k < SHIFTS; k++) begin",
        "      @(negedge %s);" % clocks[0],
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (k >= LENGTH[c]) begin",
        "          expected = PATTERN[c][k - LENGTH[c]] ^ INVERT[c];",
        "          checked[c]++;",
        "          if (scan_out[c] !== expected) begin",
        "            if (mismatches[c] < 4)",
        "              $display(\"chain %0d shift %0d: scan_out %b, expected %b\", c, k, scan_out[c], expected);",
        "            mismatches[c]++;",
        "          end",
        "        end",
        "        scan_in[c] = PATTERN[c][k];",
        "      end",
        "    end",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"chain %2d: %4d flops, %0s, %4d bits checked, %0d wrong\",",
        "               c, LENGTH[c], INVERT[c] ? \"inverting\" : \"true\", checked[c], mismatches[c]);",
        "      if (mismatches[c] != 0 || checked[c] == 0) failed++;",
        "    end",
        "    if (failed == 0) $display(\"SCAN PASS\");",
        "    else             $display(\"SCAN FAIL %0d chains\", failed);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return shifts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, all run at the shift period")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--period-ns", default="5.0")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", required=True, help="testbench written")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist)
    tracer = ChainTracer(netlist, cells)

    faults = []
    chains = []
    on_chain = set()
    print("scan_shift: %s" % args.netlist)
    print("  %5s %6s %9s" % ("chain", "flops", "polarity"))
    for index in range(args.chains):
        flops, inverted, fault = tracer.trace(index)
        chains.append((flops, inverted, fault))
        on_chain.update(flops)
        print("  %5d %6d %9s" % (index, len(flops), "inverting" if inverted else "true"))
        if fault:
            faults.append("chain %d %s" % (index, fault))

    off_chain = sorted(set(tracer.scan_flops) - on_chain)
    if off_chain:
        faults.append("%d scan flops on no chain, such as %s" % (len(off_chain), ", ".join(off_chain[:3])))
    plain = [name for name, (master, _) in netlist.instances.items()
             if master in cells and cells[master].is_flop and name not in tracer.scan_flops]
    if plain:
        faults.append("%d flops without scan, such as %s" % (len(plain), ", ".join(sorted(plain)[:3])))
    stray = sorted(name for name in on_chain if tracer.enable_source(name) != args.enable)
    if stray:
        faults.append("%d chain flops whose %s is not buffered from %s, such as %s"
                      % (len(stray), SCAN_ENABLE, args.enable, ", ".join(stray[:3])))

    shifts = write_bench(args.bench, netlist, chains, args.clocks, args.enable, args.period_ns, args.seed)
    print("scan_shift: %d flops on %d chains, %d shifts, testbench %s"
          % (len(on_chain), args.chains, shifts, args.bench))
    for fault in faults:
        print("scan_shift: FAIL, %s" % fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
