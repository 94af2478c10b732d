#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# miter of a case file that names none
SEARCH_MITER = {
    "module": "mutant_search_miter",
    "unit": "the search unit",
    "files": ["tests/models/mesh_ram_free.sv", "tests/mutant_search_miter.sv"],
}

# the free read data of the macro model replaces the macro wrapper
REPLACED_FILES = {"rtl/portia_mesh_ram.sv"}

# every register starts at zero, and the macros' read data and every undefined value are free in each cycle
FREE_VALUES = ["setundef -undriven -anyseq", "setundef -anyseq", "setundef -zero -init"]

# ports of the free macro model that decide what the macro does at a clock edge
MACRO_ACCESS = ["write", "address", "write_data"]


def fail(message, status=2):
    print(f"UNDECIDED {message}" if status == 2 else message)
    sys.exit(status)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def mutate(case, work):
    files = []
    for edit in case["edits"]:
        text = (ROOT / edit["file"]).read_text()
        for old, new in edit["replace"]:
            count = text.count(old)
            if count != 1:
                fail(f"{edit['file']}: the text to replace occurs {count} times, not once: {old.splitlines()[0]!r}")
            text = text.replace(old, new)
        text, count = re.subn(rf"^module {edit['module']}\b", f"module {edit['copy']}", text, flags=re.M)
        if count != 1:
            fail(f"{edit['file']}: module {edit['module']} is declared {count} times")
        path = work / f"{edit['copy']}.sv"
        path.write_text(text)
        files.append(str(path))
    return files


# each gated clock NAME_clk of the miter comes with the enable NAME_enable of its root gate
def gated_clocks(text):
    inputs = re.findall(r"^\s*wire (?:width \d+ )?input \d+ (\\\S+)$", text, flags=re.M)
    outputs = re.findall(r"^\s*wire (?:width \d+ )?output \d+ (\\\S+)$", text, flags=re.M)
    clocks = {}
    for port in inputs:
        if port.endswith("_clk"):
            enable = port[:-len("_clk")] + "_enable"
            if enable not in outputs:
                fail(f"the miter has a clock {port[1:]} but no output {enable[1:]}")
            clocks[port] = enable
    if not clocks:
        fail("the miter has no gated clock")
    return clocks


# registers of a gated clock become registers of clk with the root gate's enable, so each is written exactly
# in the cycles in which portia_lsc opens its gate
def gate_to_enable(source, target, clocks):
    lines = source.read_text().splitlines()
    output = []
    counts = {clock: 0 for clock in clocks}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"(\s*)cell (\$\S+) (\S+)$", line)
        if not match:
            output.append(line)
            index += 1
            continue
        end = index
        while lines[end].strip() != "end":
            end += 1
        body = lines[index:end + 1]
        kind = match.group(2)
        clock = None
        for item in body:
            port = re.match(r"\s*connect \\CLK (.+)$", item)
            if port:
                clock = port.group(1).strip()
        if clock is not None and kind != "$dff":
            fail(f"cell {match.group(3)} of type {kind} on {clock}: only $dff is expected after dffunmap")
        if kind == "$dff" and clock in clocks:
            indent = match.group(1)
            body[0] = f"{indent}cell $dffe {match.group(3)}"
            body = [item.replace(f"connect \\CLK {clock}", "connect \\CLK \\clk") for item in body]
            body.insert(1, f"{indent}  parameter \\EN_POLARITY 1'1")
            body.insert(-1, f"{indent}  connect \\EN {clocks[clock]}")
            counts[clock] += 1
        elif kind == "$dff" and clock != "\\clk":
            fail(f"register {match.group(3)} is clocked by {clock}, which the miter does not gate")
        output.extend(body)
        index = end + 1
    for clock, count in counts.items():
        if count == 0:
            fail(f"no register is clocked by {clock}")
    target.write_text("\n".join(output) + "\n")
    return counts


# a macro of the mutant copy returns the free words of its twin in the original copy. That is sound only while both
# are clocked in the same cycles with the same access, which the outputs step proves, so their ports are kept for it
def share_macros(source, target):
    text = source.read_text()
    macros = re.findall(r"^\s*connect \\A \d+'x+\n\s*connect \\Y \\u_mutant\.(\S+)\.read_data$", text, flags=re.M)
    commands = []
    for path in macros:
        original = f"\\u_original.{path}.read_data"
        if not re.search(rf"^\s*connect \\A \d+'x+\n\s*connect \\Y {re.escape(original)}$", text, flags=re.M):
            fail(f"macro {path} of the mutant copy has no free twin in the original copy")
        commands += [f"connect -unset {original}", f"connect -set \\u_mutant.{path}.read_data {original}"]
        for copy in ("original", "mutant"):
            for port in ["enable"] + MACRO_ACCESS:
                wire = re.escape(f"\\u_{copy}.{path}.{port}")
                text, count = re.subn(rf"^(\s*)(wire (?:width \d+ )?{wire})$", r"\1attribute \\keep 1\n\1\2", text,
                                      flags=re.M)
                if count != 1:
                    fail(f"macro {path} of the {copy} copy has no port {port}")
    target.write_text(text)
    return macros, commands


def wire_widths(text):
    widths = {}
    for line in text.splitlines():
        match = re.match(r"\s*wire (.*?)(\\\S+)$", line)
        if match:
            width = re.search(r"width (\d+)", match.group(1))
            widths[match.group(2)] = int(width.group(1)) if width else 1
    return widths


def gate(kind, name, inputs, output, width=1):
    lines = [f"  cell ${kind} {name}", "    parameter \\A_SIGNED 0"]
    if kind == "not":
        lines += ["    parameter \\A_WIDTH 1", "    parameter \\Y_WIDTH 1", f"    connect \\A {inputs[0]}"]
    elif kind == "reduce_or":
        lines += [f"    parameter \\A_WIDTH {len(inputs)}", "    parameter \\Y_WIDTH 1",
                  "    connect \\A { " + " ".join(reversed(inputs)) + " }"]
    else:
        lines += ["    parameter \\B_SIGNED 0", f"    parameter \\A_WIDTH {width}", f"    parameter \\B_WIDTH {width}",
                  "    parameter \\Y_WIDTH 1", f"    connect \\A {inputs[0]}", f"    connect \\B {inputs[1]}"]
    return [f"  wire {output}"] + lines + [f"    connect \\Y {output}", "  end"]


# a violation is high when a signal of the original copy and its twin in the mutant copy differ, or differ in a
# cycle in which a condition of the original copy holds; it is named after the signal
def violation(tag, signal, width, condition=None):
    twin = signal.replace("\\u_original.", "\\u_mutant.", 1)
    name = f"\\{tag}." + signal[len("\\u_original."):].replace(" ", "")
    if not condition:
        return gate("ne", f"{name}.compare", [signal, twin], name, width), name
    cells = gate("ne", f"{name}.compare", [signal, twin], f"{name}.differs", width)
    return cells + gate("and", f"{name}.when", [f"{name}.differs", condition], name), name


# a list of conditions holds when any of them does
def entry_violations(entries, widths, tag):
    cells = []
    violations = []
    for index, entry in enumerate(entries):
        when = entry.get("when") or []
        conditions = [f"\\u_original.{name}" for name in ([when] if isinstance(when, str) else when)]
        for condition in conditions:
            if condition.split(" ")[0] not in widths:
                fail(f"no signal {condition} in the miter")
        condition = conditions[0] if len(conditions) == 1 else None
        if len(conditions) > 1:
            condition = f"\\{tag}.{index}.when"
            cells += gate("reduce_or", f"{condition}.any", conditions, condition)
        for name in entry["equal"]:
            for signal in (f"\\u_original.{name}", f"\\u_mutant.{name}"):
                if signal not in widths:
                    fail(f"no register {signal} in the miter")
            more, wire = violation(tag, f"\\u_original.{name}", widths[f"\\u_original.{name}"], condition)
            cells += more
            violations.append(wire)
    return cells, violations


# both copies of a shared macro must be clocked in the same cycles, and then with the same access
def macro_violations(text, widths, macros, clocks):
    cells = []
    violations = []
    for path in macros:
        clocked = []
        for copy in ("original", "mutant"):
            macro = f"\\u_{copy}.{path}"
            clock = re.search(rf"^\s*connect {re.escape(macro)}\.clk (\S+)$", text, flags=re.M)
            if not clock or clock.group(1) not in clocks:
                fail(f"macro {macro[1:]} is not on a gated clock of the miter")
            wire = f"\\macro.{copy}.{path}.clocked"
            cells += gate("and", f"{wire}.and", [clocks[clock.group(1)], f"{macro}.enable"], wire)
            clocked.append(wire)
        cells += gate("ne", f"\\macro.{path}.compare", clocked, f"\\macro.{path}.clocked")
        violations.append(f"\\macro.{path}.clocked")
        for port in MACRO_ACCESS:
            signal = f"\\u_original.{path}.{port}"
            if signal not in widths or signal.replace("\\u_original.", "\\u_mutant.", 1) not in widths:
                fail(f"no wire {signal} or its twin in the miter")
            more, wire = violation("macro", signal, widths[signal], clocked[0])
            cells += more
            violations.append(wire)
    return cells, violations


def formal_cells(kind, violations):
    cells = []
    for wire in violations:
        cells += gate("not", f"{wire}.not", [wire], f"{wire}.held")
        cells += [f"  cell ${kind} {wire}.check", f"    connect \\A {wire}.held", "    connect \\EN 1'1", "  end"]
    return cells


# every other register of the original copy, which must equal its twin in the mutant copy
def register_pairs(text, widths, excluded):
    specs = re.findall(r"connect \\Q (.+)$", text, flags=re.M)
    outputs = set(spec for spec in specs if re.fullmatch(r"\\\S+(?: \[[0-9:]+\])?", spec))
    for spec in specs:
        if spec not in outputs:
            fail(f"a register drives {spec}, which has no single name to pair")
        if spec.startswith("\\u_mutant.") and spec.replace("\\u_mutant.", "\\u_original.", 1) not in outputs:
            fail(f"register {spec} has no twin in the original copy")
    pairs = []
    for signal in sorted(outputs):
        if not signal.startswith("\\u_original."):
            continue
        twin = signal.replace("\\u_original.", "\\u_mutant.", 1)
        wire = signal.split(" ")[0][len("\\u_original."):]
        if wire in excluded:
            continue
        if twin not in outputs:
            fail(f"register {signal} has no twin in the mutant copy")
        bits = re.search(r"\[(\d+)(?::(\d+))?\]", signal.split(" ", 1)[1]) if " " in signal else None
        width = (int(bits.group(1)) - int(bits.group(2) or bits.group(1)) + 1) if bits else widths[signal]
        pairs.append((signal, width))
    return pairs


# the invariants are proved alone, by property-directed reachability; the outputs are then proved by induction
# together with the lemmas and the equality of every other register pair, assuming the proved invariants
def add_properties(source, target, case, step, clocks, macros):
    text = source.read_text()
    widths = wire_widths(text)
    if step == "invariants":
        cells, violations = entry_violations(case["invariants"], widths, "invariant")
        cells += ["  wire output 100000 \\property"]
        cells += gate("reduce_or", "\\invariant_any", violations, "\\invariant_broken")
        cells += ["  connect \\property \\invariant_broken"]
    else:
        excluded = {name for entry in case.get("invariants", []) + case.get("lemmas", []) for name in entry["equal"]}
        cells, violations = entry_violations(case.get("lemmas", []), widths, "lemma")
        more, checks = macro_violations(text, widths, macros, clocks)
        cells += more
        violations += checks
        for signal, width in register_pairs(text, widths, excluded):
            more, wire = violation("same", signal, width)
            cells += more
            violations.append(wire)
        cells += gate("not", "\\outputs.not", ["\\mismatch"], "\\outputs.held")
        cells += ["  cell $assert \\outputs.check", "    connect \\A \\outputs.held", "    connect \\EN 1'1", "  end"]
        cells += formal_cells("assert", violations)
        more, assumed = entry_violations(case.get("invariants", []), widths, "invariant")
        cells += more + formal_cells("assume", assumed)
    end = text.rstrip().rfind("\nend")
    target.write_text(text[:end] + "\n" + "\n".join(cells) + text[end:])
    return len(violations)


def prove_invariants(case, miter, clocks, work, seconds):
    model = work / "invariants"
    model.mkdir(exist_ok=True)
    add_properties(work / "gated.il", model / "model.il", case, "invariants", clocks, [])
    ports = [f"{miter}/{name[1:]}" for name in list(clocks.values()) + ["\\mismatch"]]

    aiger_script = model / "aiger.ys"
    aiger_script.write_text("\n".join([
        f"read_rtlil {model / 'model.il'}",
        f"hierarchy -top {miter}",
        "delete -port " + " ".join(ports),
    ] + FREE_VALUES + [
        "opt -nodffe -nosdff",
        "techmap",
        "opt -fast -nodffe -nosdff",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit -map {model / 'model.aim'} {model / 'model.aig'}",
    ]) + "\n")
    if run(["yosys", "-q", "-l", str(model / "aiger.log"), "-s", str(aiger_script)], model / "aiger.out", 1200) != 0:
        fail(f"the AIGER model was not written, see {model / 'aiger.log'}")
    outputs = [line.split()[-1] for line in (model / "model.aim").read_text().splitlines() if line.startswith("output")]
    if outputs != ["property"]:
        fail(f"the model's outputs are {outputs}, not the property alone")

    # register correspondence first, then property-directed reachability on the cone of the property
    abc_script = f"read_aiger {model / 'model.aig'}; print_stats; strash; scorr; scleanup; print_stats; pdr; write_cex -n {model / 'cex.txt'}"
    status = run(["yosys-abc", "-c", abc_script], model / "abc.log", seconds)
    log = (model / "abc.log").read_text()
    for line in log.splitlines():
        if "i/o =" in line or "Property" in line or "asserted" in line:
            print("invariants: " + re.sub(r"\x1b\[[0-9;]*m", "", line.strip()))
    if status is None:
        fail(f"invariants: no answer within {seconds} s")
    if re.search(r"Property proved", log):
        return
    frame = re.search(r"asserted in frame (\d+)", log)
    if frame:
        fail(f"FAIL mutant {case['mutant']}: the invariants do not hold, first in cycle {frame.group(1)}", 1)
    fail(f"invariants: the proof gave no verdict, see {model / 'abc.log'}")


def run_sby(model, miter, name, mode, depth, seconds):
    (model / f"{name}.sby").write_text("\n".join([
        "[options]", f"mode {mode}", f"depth {depth}", "",
        "[engines]", "smtbmc z3", "",
        "[script]", "read_rtlil model.il", f"hierarchy -top {miter}"] + FREE_VALUES + ["",
        "[files]", str(model / "model.il"), ""]))
    status = run(["sby", "-f", "-d", str(model / name), str(model / f"{name}.sby")], model / f"{name}.log", seconds)
    log = (model / f"{name}.log").read_text()
    for line in log.splitlines():
        if re.search(r"summary: (engine|successful|  failed)|DONE", line):
            print(f"outputs, {name}: " + line.split("] ", 1)[-1].strip())
    if status is None:
        print(f"outputs, {name}: no answer within {seconds} s")
        return "UNKNOWN"
    verdict = re.search(r"DONE \((\w+)", log)
    return verdict.group(1) if verdict else "ERROR"


# word-level induction, whose solver takes an equality of two registers through the arithmetic behind them; where
# induction fails, a deeper bounded check from the start looks for a real difference
def prove_outputs(case, miter, clocks, macros, work, seconds):
    model = work / "outputs"
    model.mkdir(exist_ok=True)
    count = add_properties(work / "gated.il", model / "model.il", case, "outputs", clocks, macros)
    print(f"outputs: {count} lemmas, macro accesses and register pairs besides the outputs")
    verdict = run_sby(model, miter, "induction", "prove", case.get("depth", 2), seconds)
    if verdict == "PASS":
        return
    if verdict != "FAIL":
        verdict = run_sby(model, miter, "bounded", "bmc", case.get("bounded_depth", 12), seconds)
    if verdict == "FAIL":
        fail(f"FAIL mutant {case['mutant']}: an output, a lemma or a macro access differs, see {model}", 1)
    fail(f"outputs: the induction failed and no difference was found, see {model}")


def main():
    parser = argparse.ArgumentParser(description="prove that a mutant of a unit changes none of its outputs")
    parser.add_argument("case", help="JSON file with the mutant's edits")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seconds", type=int, default=1800, help="limit of the proof")
    args = parser.parse_args()

    case = json.loads(pathlib.Path(args.case).read_text())
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"mutant {case['mutant']}: {case['change']}")
    miter = case.get("miter", SEARCH_MITER)

    design = json.loads((ROOT / "design.json").read_text())
    sources = [name for name in design["files"] if name not in REPLACED_FILES and name != f"rtl/{design['top']}.sv"]
    sources += mutate(case, work) + miter["files"]

    # elaboration without the RTL's assertions, which the free inputs would break
    read_script = work / "read.ys"
    read_script.write_text("\n".join([
        f"read_slang --top {miter['module']} --single-unit --ignore-assertions --ignore-timing -Irtl " + " ".join(sources),
        f"hierarchy -top {miter['module']}",
        "proc",
        "flatten",
        f"write_rtlil {work / 'flat.il'}",
    ]) + "\n")
    if run(["yosys", "-q", "-l", str(work / "read.log"), "-s", str(read_script)], work / "read.out", 600) != 0:
        fail(f"elaboration failed, see {work / 'read.log'}")
    macros, commands = share_macros(work / "flat.il", work / "shared.il")
    if macros:
        print(f"macros read alike by both copies: {len(macros)}")

    map_script = work / "map.ys"
    map_script.write_text("\n".join([
        f"read_rtlil {work / 'shared.il'}",
    ] + commands + [
        "memory -nomap -nordff",
        "memory_map",
        "opt_clean",
        "dffunmap",
        "opt_clean",
        f"write_rtlil {work / 'elaborated.il'}",
    ]) + "\n")
    if run(["yosys", "-q", "-l", str(work / "map.log"), "-s", str(map_script)], work / "map.out", 600) != 0:
        fail(f"the memories and registers were not mapped, see {work / 'map.log'}")

    clocks = gated_clocks((work / "elaborated.il").read_text())
    counts = gate_to_enable(work / "elaborated.il", work / "gated.il", clocks)
    print("register cells on gated clocks: " + ", ".join(f"{clock[1:]} {count}" for clock, count in counts.items()))

    if case.get("invariants"):
        prove_invariants(case, miter["module"], clocks, work, args.seconds)
    prove_outputs(case, miter["module"], clocks, macros, work, args.seconds)
    print(f"PROVED mutant {case['mutant']} changes no output of {miter['unit']}")


if __name__ == "__main__":
    main()
