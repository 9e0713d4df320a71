#!/usr/bin/env python3
"""Writes the group-start patch of release 1.1 for a routed top of release 1.0.1.

The start's wait term changes from lanes with sts_wr_on to lanes without
loss of signal. The script finds, by simulation of the netlist on random
register values, the nets that carry the old term or-ed with the expiry term
(and its complement), and the nets of each lane's valid marker and of the
expiry term. The patch builds the new term from those nets and the
registers' outputs, drives the old term's cells from it, and removes the
cells that nothing reads any more. The patched netlist is then simulated
again: every register input must equal the same register's input in the
netlist synthesized from the new RTL.
"""

import argparse
import functools
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

VECTORS = 8192
LANES = 8
DEPTH = 320
LIMIT = DEPTH - 8
VT = "_ASAP7_75t_SL"


def netlist_json(netlist, libs, include):
    """The netlist twice: by cells, and flattened to gates for simulation."""
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libs if "SEQ" not in lib]
    script += [f"read_liberty -lib {lib}" for lib in libs if "SEQ" in lib]
    script += [f"read_verilog -lib -I{include} {include}/fgx_lane.v",
               f"read_verilog {netlist}", "hierarchy -top fgx_top"]
    with tempfile.TemporaryDirectory() as folder:
        cells, gates = Path(folder) / "cells.json", Path(folder) / "gates.json"
        script += [f"write_json {cells}", "setattr -set keep 1 w:*", "flatten", "techmap", f"write_json {gates}"]
        run = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
        if run.returncode:
            sys.exit(f"yosys failed on {netlist}:\n{run.stderr[-2000:]}")
        return (json.loads(cells.read_text())["modules"]["fgx_top"],
                json.loads(gates.read_text())["modules"]["fgx_top"])


def bit_names(module):
    names = {}
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                key = f"{name}[{index}]" if len(entry["bits"]) > 1 else name
                names.setdefault(bit, set()).add(key)
    return names


class Netlist:
    """Cells with their pins, and words of simulated values on named nets."""

    def __init__(self, views):
        self.module, self.flat = views
        self.cells = {name: cell for name, cell in self.module["cells"].items() if cell["type"] != "$scopeinfo"}
        self.names = bit_names(self.module)
        flat_bits = {}
        for bit, names in bit_names(self.flat).items():
            for name in names:
                flat_bits[name] = bit
        self.to_flat = {}
        for bit, names in self.names.items():
            for name in names:
                if name in flat_bits:
                    self.to_flat[bit] = flat_bits[name]
                    break
        self.gates = [cell for cell in self.flat["cells"].values() if cell["type"].startswith("$_")]
        self.boxes = [(name, cell) for name, cell in self.flat["cells"].items()
                      if not cell["type"].startswith("$_") and cell["type"] != "$scopeinfo"]

    def outputs(self, cell):
        return [(port, bit) for port, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(port) == "output" for bit in bits if isinstance(bit, int)]

    def inputs(self, cell):
        return [(port, bit) for port, bits in cell["connections"].items()
                if cell.get("port_directions", {}).get(port) == "input" for bit in bits]

    def register(self, name):
        """QN net of the flop whose name, up to its $ suffix, is name."""
        for cell_name, cell in self.cells.items():
            if cell_name.split("$")[0] == name and "QN" in cell["connections"]:
                return cell_name, cell["connections"]["QN"][0]
        sys.exit(f"no register {name}")

    def simulate(self, values, mask):
        """values: words on cell-level bits; returns words on cell-level bits."""
        signals = {self.to_flat[bit]: word for bit, word in values.items() if bit in self.to_flat}
        for port, entry in self.flat["ports"].items():
            if entry["direction"] == "input":
                for index, bit in enumerate(entry["bits"]):
                    if isinstance(bit, int) and bit not in signals:
                        signals[bit] = random_word(f"port {port} {index}", mask)
        for name, cell in self.boxes:
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int) and bit not in signals:
                            signals[bit] = random_word(f"{name.split('$')[0]} {port} {index}", mask)
        pending = self.gates
        while pending:
            rest = []
            for gate in pending:
                connections = gate["connections"]
                inputs = []
                for port in ("A", "B"):
                    if port not in connections:
                        continue
                    bit = connections[port][0]
                    if bit == "0":
                        inputs.append(0)
                    elif bit == "1":
                        inputs.append(mask)
                    elif bit in signals:
                        inputs.append(signals[bit])
                    else:
                        break
                else:
                    kind = gate["type"]
                    output = connections["Y"][0]
                    if kind == "$_NOT_":
                        signals[output] = mask ^ inputs[0]
                    elif kind == "$_AND_":
                        signals[output] = inputs[0] & inputs[1]
                    elif kind == "$_OR_":
                        signals[output] = inputs[0] | inputs[1]
                    else:
                        sys.exit(f"gate {kind} is not simulated")
                    continue
                rest.append(gate)
            if len(rest) == len(pending):
                sys.exit(f"{len(rest)} gates in a loop")
            pending = rest
        return {bit: signals[flat] for bit, flat in self.to_flat.items() if flat in signals}


def random_word(key, mask):
    return random.Random(key).getrandbits(mask.bit_length()) & mask


def count_name(lane, bit):
    index = 9 * lane + bit
    return f"u_group_aligner.counts[{index}]" if index < 63 else f"u_group_aligner.count[{index - 63}]"


def register_values(netlist, mask, rename=None):
    """Words on the flops' QN nets: random, with the marker counts near the limit."""
    generator = random.Random(7)
    rename = rename or {}
    values = {}
    for name, cell in netlist.cells.items():
        if "QN" in cell["connections"]:
            short = name.split("$")[0]
            values[cell["connections"]["QN"][0]] = random_word(rename.get(short, short), mask)
    for lane in range(LANES):
        counts = [generator.choice([LIMIT - 1, LIMIT - 2, LIMIT, 0, 1]) if generator.random() < 0.7
                  else generator.getrandbits(9) for _ in range(VECTORS)]
        for bit in range(9):
            word = 0
            for index, count in enumerate(counts):
                word |= ((count >> bit) & 1) << index
            values[netlist.register(count_name(lane, bit))[1]] = mask ^ word
    return values


def terms(netlist, signals, mask):
    """The start's terms of the RTL, old and new, from the registers."""
    inv = lambda word: mask ^ word
    q = lambda name: inv(signals[netlist.register(name)[1]])

    def count_is(lane, value):
        word = mask
        for bit in range(9):
            b = q(count_name(lane, bit))
            word &= b if (value >> bit) & 1 else inv(b)
        return word

    lane_terms = []
    for lane in range(LANES):
        members, enabled, refused = q(f"members[{lane}]"), q(f"enabled[{lane}]"), q(f"refused[{lane}]")
        write_on = q(f"u_group_aligner.write_on[{lane}]")
        marked, has_marker = q(f"u_group_aligner.marked[{lane}]"), q(f"u_group_aligner.has_marker[{lane}]")
        beyond, written = q(f"u_group_aligner.beyond[{lane}]"), q(f"u_group_aligner.written[{lane}]")
        silent = q(f"u_core_status.loss_of_signal[{lane}]")
        last, before_last = count_is(lane, LIMIT - 1), count_is(lane, LIMIT - 2)
        valid = inv(members) & write_on & (marked | (has_marker & inv(beyond) & inv(written & last)))
        expiring = valid & inv(marked) & ((written & before_last) | (inv(written) & last))
        candidate = enabled & inv(members) & inv(refused)
        lane_terms.append(dict(valid=valid, expiring=expiring, candidate=candidate,
                               old_wait=candidate & write_on & inv(valid),
                               new_wait=candidate & inv(silent) & inv(valid)))
    either = lambda words: functools.reduce(lambda a, b: a | b, words, 0)
    expiry = either([t["candidate"] & t["valid"] & t["expiring"] for t in lane_terms])
    old = inv(either([t["old_wait"] for t in lane_terms])) | expiry
    new = inv(either([t["new_wait"] for t in lane_terms])) | expiry
    return lane_terms, expiry, old, new


def compare(patched_path, rtl_path, libs, include):
    """Every flop's D and every output port of two netlists, on the same random values."""
    mask = (1 << VECTORS) - 1
    netlists = [Netlist(netlist_json(path, libs, include)) for path in (patched_path, rtl_path)]
    names = [{name.split("$")[0] for name, cell in netlist.cells.items() if "QN" in cell["connections"]}
             for netlist in netlists]

    # A register that the new RTL reads from another module takes the name
    # of the wire it now drives (u_core_status.loss_of_signal becomes
    # loss_of_signal): such names pair by their last part where that is unique
    rename = {}
    for name in names[0] - names[1]:
        last = name.split(".")[-1]
        matches = [other for other in names[1] - names[0] if other.split(".")[-1] == last]
        if len(matches) == 1:
            rename[name] = matches[0]
    words = []
    for netlist, renaming in zip(netlists, (rename, {})):
        signals = netlist.simulate(register_values(netlist, mask, renaming), mask)
        flops = {}
        for name, cell in netlist.cells.items():
            if "QN" in cell["connections"] and "D" in cell["connections"]:
                bit = cell["connections"]["D"][0]
                short = name.split("$")[0]
                flops[renaming.get(short, short)] = signals.get(bit, 0 if bit == "0" else mask if bit == "1" else None)
        ports = {}
        for port, entry in netlist.module["ports"].items():
            if entry["direction"] == "output":
                for index, bit in enumerate(entry["bits"]):
                    ports[f"{port}[{index}]"] = signals.get(bit) if isinstance(bit, int) else (0 if bit == "0" else mask)
        words.append((flops, ports))
    (flops, ports), (rtl_flops, rtl_ports) = words
    failures = []
    for name in sorted(set(flops) | set(rtl_flops)):
        if name not in flops or name not in rtl_flops:
            failures.append(f"flop {name} is in one netlist only")
        elif flops[name] != rtl_flops[name]:
            failures.append(f"flop {name}: D differs in {bin(flops[name] ^ rtl_flops[name]).count('1')} of {VECTORS} vectors")
    for name in sorted(rtl_ports):
        if name.startswith("scan_out"):
            continue
        if ports.get(name) != rtl_ports[name]:
            failures.append(f"output {name} differs")
    for failure in failures[:20]:
        print(f"FAIL patch_function {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} patch_function: {len(flops)} flops and {len(rtl_ports)} outputs of {patched_path} against "
          f"{rtl_path} on {VECTORS} random vectors, {len(rename)} flops paired by name, {len(failures)} differences")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="routed netlist of release 1.0.1's top")
    parser.add_argument("--libs", nargs="+", required=True, help="typical Liberty files")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (for the lane's ports)")
    parser.add_argument("-o", "--output", help="patch file to write")
    parser.add_argument("--compare", metavar="RTL_NETLIST",
                        help="compare the netlist, patched, with the netlist of the new RTL instead")
    args = parser.parse_args()
    if args.compare:
        sys.exit(compare(args.netlist, args.compare, args.libs, args.rtl))
    if not args.output:
        parser.error("-o is needed to write a patch")

    mask = (1 << VECTORS) - 1
    base = Netlist(netlist_json(args.netlist, args.libs, args.rtl))
    signals = base.simulate(register_values(base, mask), mask)
    lane_terms, expiry, old, new = terms(base, signals, mask)

    drivers = {}
    readers = {}
    for name, cell in base.cells.items():
        for port, bit in base.outputs(cell):
            drivers[bit] = (name, port)
        for port, bit in base.inputs(cell):
            if isinstance(bit, int):
                readers.setdefault(bit, []).append((name, port))
    by_word = {}
    for bit, word in signals.items():
        if bit in drivers:
            by_word.setdefault(word, []).append(bit)

    def driven(word, what):
        bits = by_word.get(word, [])
        if not bits:
            sys.exit(f"no cell drives {what}")
        return bits[0]

    def pin(bit):
        name, port = drivers[bit]
        return f"[pin_net {{{name}}} {port}]"

    expiry_bit = driven(expiry, "the expiry term")
    valid_bits = [driven(t["valid"], f"lane {lane}'s valid marker") for lane, t in enumerate(lane_terms)]
    targets = [(bit, "AO21") for bit in by_word.get(old, [])] + [(bit, "AOI21") for bit in by_word.get(mask ^ old, [])]
    if not targets:
        sys.exit("no cell drives the old wait term")

    lines = [f"# Generated by scripts/start_patch.py from {args.netlist}: the group",
             "# start waits for lanes without loss of signal (release 1.1). Do not edit.",
             ""]
    for lane in range(LANES):
        lines.append(f"patch_net patch_start_free{lane}_out")
        lines.append(f"patch_net patch_start_ready{lane}_out")
    lines += ["patch_net patch_start_ready_low_out", "patch_net patch_start_ready_high_out", ""]

    def qn_pin(name):
        cell_name, _ = base.register(name)
        return f"[pin_net {{{cell_name}}} QN]"

    for lane in range(LANES):
        lines.append(f"patch_cell patch_start_free{lane} NAND3x1{VT} [list A {qn_pin(f'u_core_status.loss_of_signal[{lane}]')} "
                     f"B {qn_pin(f'members[{lane}]')} C {qn_pin(f'refused[{lane}]')} Y patch_start_free{lane}_out]")
        lines.append(f"patch_cell patch_start_ready{lane} OR3x1{VT} [list A {pin(valid_bits[lane])} "
                     f"B {qn_pin(f'enabled[{lane}]')} C patch_start_free{lane}_out Y patch_start_ready{lane}_out]")
    lines.append(f"patch_cell patch_start_ready_low AND4x1{VT} [list A patch_start_ready0_out B patch_start_ready1_out "
                 "C patch_start_ready2_out D patch_start_ready3_out Y patch_start_ready_low_out]")
    lines.append(f"patch_cell patch_start_ready_high AND4x1{VT} [list A patch_start_ready4_out B patch_start_ready5_out "
                 "C patch_start_ready6_out D patch_start_ready7_out Y patch_start_ready_high_out]")
    lines.append("")

    # Each cell of the old term is an AO21 or AOI21 with the expiry term on B;
    # it keeps its place and takes the new term's halves on A1 and A2
    freed = set()
    roots = []
    for bit, kind in targets:
        name, _ = drivers[bit]
        cell = base.cells[name]
        if not re.match(kind + r"x", cell["type"]) or cell["connections"].get("B") != [expiry_bit]:
            sys.exit(f"{name} ({cell['type']}) drives the old term and is not an {kind} on the expiry term")
        for port in ("A1", "A2"):
            roots.append(cell["connections"][port][0])
            freed.add((name, port))
        lines.append(f"patch_pin {{{name}}} A1 patch_start_ready_low_out")
        lines.append(f"patch_pin {{{name}}} A2 patch_start_ready_high_out")
    lines.append("")

    # Cells that nothing reads once the old halves are off those pins
    outputs = {bit for entry in base.module["ports"].values() if entry["direction"] == "output"
               for bit in entry["bits"]}
    removed = []
    pending = list(dict.fromkeys(roots))
    while pending:
        bit = pending.pop(0)
        if bit not in drivers or bit in outputs:
            continue
        name, _ = drivers[bit]
        cell = base.cells[name]
        if name in removed or re.match(r"(DFF|SDF|ICG|fgx_lane|fakeram|TAP|FILL|DECAP)", cell["type"]):
            continue
        if any(set(readers.get(out, [])) - freed for _, out in base.outputs(cell)):
            continue
        removed.append(name)
        for port, inbit in base.inputs(cell):
            freed.add((name, port))
            if isinstance(inbit, int):
                pending.append(inbit)
    for name in removed:
        lines.append(f"patch_remove {{{name}}}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"start patch: {len(targets)} cells of the old term rewired, {2 * LANES + 2} cells added, "
          f"{len(removed)} removed, written to {args.output}")


if __name__ == "__main__":
    main()
