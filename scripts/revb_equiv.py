#!/usr/bin/env python3
# ============================================================================
# revb_equiv.py : formal equivalence of two gate netlists
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\(([^)]*)\)", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
SPLIT_COPY = re.compile(r"_split\d+$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").strip()


def escaped(name):
    return "\\" + name + " "


def net_text(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def pin_bits(pin, value):
    value = value.strip()
    if value.startswith("{"):
        items = [net_text(item) for item in value.strip("{} \n").split(",")]
        width = len(items)
        return [(f"{pin}[{width - 1 - index}]", item) for index, item in enumerate(items)]
    return [(pin, net_text(value))] if value else []


def cut_pins(master, pin):
    """Output or data input of a cut cell, or None for clock and scan pins"""
    if MACRO.match(master):
        if pin.startswith("clk"):
            return None
        return "out" if "_out" in pin else "in"
    if pin in ("Q", "QN"):
        return "out"
    if pin in ("D", "ENA"):
        return "in"
    return None


def cut(text, extra_outputs):
    """Registers, clock gates and macros become ports: their outputs are
    inputs of the netlist, their data pins outputs. Scan outputs become
    plain wires, because the layout stitches them."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = text.split(";")
    header = None
    body = []
    added = []
    enables = {}
    for statement in statements:
        bare = ATTRIBUTE.sub("", statement).strip()
        if bare.startswith("module "):
            header = bare
            continue
        if re.match(r"^output\s+(\[\d+:\d+\]\s+)?scan_out$", bare):
            body.append(bare.replace("output", "wire", 1))
            continue
        if re.match(r"^wire\s+(\[\d+:\d+\]\s+)?scan_out$", bare):
            continue
        match = INSTANCE.match(bare)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
            body.append(statement)
            continue
        master, inst, pins = match.group(1), plain(match.group(2)), match.group(3)
        connections = PIN.findall(pins)
        if not connections:
            continue
        if not (SEQUENTIAL.match(master) or MACRO.match(master)):
            body.append(statement)
            continue
        # A spare flip-flop has its data input tied and feeds only a scan
        # input, which the proof leaves out, so it is dropped
        if inst.startswith("spare_"):
            continue
        for pin, value in connections:
            for bit, net in pin_bits(pin, value):
                kind = cut_pins(master, bit)
                if kind is None or not net:
                    continue
                if kind == "out":
                    port = f"cut_q:{inst}/{bit}"
                    added.append(("input", port))
                    body.append(f"\n  assign {net} = {escaped(port)}")
                else:
                    port = f"cut_d:{inst}/{bit}"
                    added.append(("output", port))
                    body.append(f"\n  assign {escaped(port)} = {net}")
                    if bit == "ENA":
                        enables[inst] = net
    ending = body.pop()
    for copy, original in extra_outputs.items():
        if original not in enables:
            raise SystemExit(f"revb_equiv.py: clock gate {original} of copy {copy} is missing")
        port = f"cut_d:{copy}/ENA"
        added.append(("output", port))
        body.append(f"\n  assign {escaped(port)} = {enables[original]}")
    body.append(ending)
    if header is None:
        raise SystemExit("revb_equiv.py: no module header")
    name, ports = re.match(r"^module\s+(\S+)\s*\((.*)\)$", header, re.S).groups()
    ports = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
    ports += [escaped(port) for _, port in added]
    lines = [f"module {name}({', '.join(ports)});"]
    lines += [f"  {direction} {escaped(port)};" for direction, port in added]
    return "\n".join(lines) + ";".join(body)


def gate_copies(text):
    copies = {}
    for statement in text.split(";"):
        match = INSTANCE.match(ATTRIBUTE.sub("", statement).strip())
        if match and match.group(1).startswith("ICG"):
            inst = plain(match.group(2))
            if SPLIT_COPY.search(inst):
                copies[inst] = SPLIT_COPY.sub("", inst)
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("folder")
    parser.add_argument("--exclude", action="append", default=[],
                        help="outputs left out of the proof, as a Yosys name pattern")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    gold_text = open(args.gold).read()
    gate_text = open(args.gate).read()
    copies = gate_copies(gate_text)
    gold_file = os.path.join(args.folder, "gold_cut.v")
    gate_file = os.path.join(args.folder, "gate_cut.v")
    open(gold_file, "w").write(cut(gold_text, copies))
    open(gate_file, "w").write(cut(gate_text, {}))

    # Combinational cells only: every sequential cell and macro is cut
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, release in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libraries.append(os.path.join(args.lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{release}.lib.gz"))
    aiger_file = os.path.join(args.folder, "miter.aig")
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += [
        f"read_verilog {gold_file}",
        "rename ravenna_vhe gold",
        f"read_verilog {gate_file}",
        "rename ravenna_vhe gate",
        "flatten gold gate",
    ]
    for pattern in args.exclude:
        script += [f"delete -port gold/o:{pattern}", f"delete -port gate/o:{pattern}"]
    script += [
        "opt_clean gold gate",
        "tee -o " + os.path.join(args.folder, "ports.txt") + " select -count gold/o:*",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "flatten",
        "techmap",
        "aigmap",
        "setundef -undriven -anyseq",
        "opt_clean",
        f"write_aiger -zinit {aiger_file}",
    ]
    script_file = os.path.join(args.folder, "miter.ys")
    open(script_file, "w").write("\n".join(script) + "\n")
    log_file = os.path.join(args.folder, "miter.log")
    result = subprocess.run(["yosys", "-q", "-l", log_file, "-s", script_file],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"revb_equiv.py: FAIL, the miter was not built (exit {result.returncode}), see {log_file}")
        return 1
    outputs = re.search(r"(\d+) objects", open(os.path.join(args.folder, "ports.txt")).read())

    # The miter's single output is high wherever an output pair differs.
    # ABC proves it constant (UNSATISFIABLE) or finds a pattern; anything
    # else leaves the proof undecided, which fails.
    proof_file = os.path.join(args.folder, "proof.log")
    proof = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger_file}; print_stats; iprove"],
                           capture_output=True, text=True)
    open(proof_file, "w").write(proof.stdout + proof.stderr)
    stats = re.search(r"i/o\s*=\s*(\d+)/\s*(\d+).*?and\s*=\s*(\d+)", proof.stdout)
    compared = outputs.group(1) if outputs else "?"
    print(f"revb_equiv.py: {compared} outputs of the gold netlist compared"
          f" ({len(copies)} clock-gate copies, {len(args.exclude)} exclusions)")
    if stats:
        print(f"revb_equiv.py: miter of {stats.group(1)} inputs and {stats.group(3)} AND nodes")
    if re.search(r"^UNSATISFIABLE", proof.stdout, re.M) and proof.returncode == 0:
        print("revb_equiv.py: PASS, the netlists are equivalent")
        return 0
    if re.search(r"^SATISFIABLE", proof.stdout, re.M):
        print(f"revb_equiv.py: FAIL, ABC found a pattern on which the netlists differ, see {proof_file}")
    else:
        print(f"revb_equiv.py: FAIL, the proof is undecided, see {proof_file}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
