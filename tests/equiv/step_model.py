#!/usr/bin/env python3
# Estimator step model for mutant proofs

import json
import re
import sys

FLOPS = ("$dff", "$dffe", "$aldff", "$aldffe")


def fail(message):
    print("FAIL step_model: " + message)
    sys.exit(1)


def net(register):
    return re.sub(r"\W", "_", register)


def cut_registers(module, label):
    """Turn every flip-flop into a state input and a next-state output, and the clock gate into an enable output."""
    ports = module["ports"]
    cells = module["cells"]
    clk = ports["clk"]["bits"][0]
    rst = ports["rst_n"]["bits"][0]

    # Find the clock gate, a latch open while clk is low and an AND with clk
    latches = [name for name, cell in cells.items() if cell["type"] == "$dlatch"]
    if len(latches) != 1:
        fail("%s: expected one clock gate latch, found %d" % (label, len(latches)))
    latch = cells[latches[0]]
    latch_q = latch["connections"]["Q"][0]
    ands = [name for name, cell in cells.items() if cell["type"] == "$and" and
            {str(cell["connections"]["A"][0]), str(cell["connections"]["B"][0])} == {str(clk), str(latch_q)}]
    if len(ands) != 1 or int(latch["parameters"]["EN_POLARITY"], 2) != 0 or latch["connections"]["EN"] != [clk]:
        fail("%s: the clock gate is not a latch open while clk is low, ANDed with clk" % label)
    gclk = cells[ands[0]]["connections"]["Y"][0]
    ports["enable"] = {"direction": "output", "bits": latch["connections"]["D"]}
    del cells[latches[0]]
    del cells[ands[0]]

    # Cut each register
    registers = {}
    for cell_name in list(cells):
        cell = cells[cell_name]
        kind = cell["type"]
        if kind not in FLOPS:
            if "ff" in kind or "latch" in kind or "mem" in kind:
                fail("%s: unexpected cell %s of type %s" % (label, cell_name, kind))
            continue
        if not cell_name.startswith("$driver$"):
            fail("%s: register cell %s has no source name" % (label, cell_name))
        register = cell_name[len("$driver$"):]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if int(parameters["CLK_POLARITY"], 2) != 1 or connections["CLK"][0] not in (clk, gclk):
            fail("%s: %s is not on a rising edge of clk or of the gated clock" % (label, register))
        reset = None
        if kind.startswith("$aldff"):
            if connections["ALOAD"] != [rst] or int(parameters["ALOAD_POLARITY"], 2) != 0:
                fail("%s: %s has an asynchronous load other than rst_n low" % (label, register))
            if any(bit not in ("0", "1") for bit in connections["AD"]):
                fail("%s: %s has a reset value that is not constant" % (label, register))
            reset = "".join(reversed(connections["AD"]))
        load = kind.endswith("e")
        if load:
            if int(parameters["EN_POLARITY"], 2) != 1:
                fail("%s: %s has an active-low load enable" % (label, register))
            ports["e__" + net(register)] = {"direction": "output", "bits": connections["EN"]}
        registers[register] = {"width": len(connections["Q"]), "gated": connections["CLK"][0] == gclk,
                               "reset": reset, "load": load}
        ports["q__" + net(register)] = {"direction": "input", "bits": connections["Q"]}
        ports["d__" + net(register)] = {"direction": "output", "bits": connections["D"]}
        del cells[cell_name]
    return registers


def read_invariants(path):
    differ = []
    invariants = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("differ:"):
                differ += text[len("differ:"):].split()
            elif text.startswith("invariant:"):
                invariants.append(text[len("invariant:"):].strip())
            elif invariants:
                invariants[-1] += " " + text
            else:
                fail("%s: cannot read '%s'" % (path, text))
    return differ, invariants


def substitute(expression, registers):
    """Replace gold.NAME and gate.NAME by the nets of the present state."""
    def replace(match):
        side, path = match.group(1), match.group(2)
        tail = ""
        while path not in registers:
            select = re.search(r"\[\d+\]$", path)
            if not select:
                fail("'%s.%s' is not a register" % (side, match.group(2)))
            tail = select.group(0) + tail
            path = path[:select.start()]
        return "now_%s_%s%s" % (side, net(path), tail)
    return re.sub(r"\b(gold|gate)\.([A-Za-z_]\w*(?:\[\d+\])*(?:\.[A-Za-z_]\w*(?:\[\d+\])*)*)", replace, expression)


def vector(width):
    return "[%d:0] " % (width - 1)


def write_pair(lines, gold_name, gate_name, inputs, outputs, registers, common, own, invariants):
    """One step of both copies from a common state: next state and the flags of the checks."""
    ports = ["  input wire %s%s" % (vector(width), name) for name, width in inputs]
    for register in common:
        width = registers["gold"][register]["width"]
        ports.append("  input wire %sq_%s" % (vector(width), net(register)))
        ports.append("  output wire %sn_%s" % (vector(width), net(register)))
    for side in ("gold", "gate"):
        for register in own:
            if register in registers[side]:
                width = registers[side][register]["width"]
                ports.append("  input wire %sq_%s_%s" % (vector(width), side, net(register)))
                ports.append("  output wire %sn_%s_%s" % (vector(width), side, net(register)))
    ports += ["  output wire invariants_hold", "  output wire outputs_agree", "  output wire common_agree"]
    lines.append("module estimator_pair (")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")

    for side, module_name in (("gold", gold_name), ("gate", gate_name)):
        lines.append("  // %s" % module_name)
        lines.append("  wire %s_enable;" % side)
        for name, width in outputs:
            lines.append("  wire %s%s_%s;" % (vector(width), side, name))
        for register, info in sorted(registers[side].items()):
            name = net(register)
            width = info["width"]
            state = "q_%s" % name if register in common else "q_%s_%s" % (side, name)
            present = state if info["reset"] is None else "rst_n ? %s : %d'b%s" % (state, width, info["reset"])
            lines.append("  wire %s%s_d_%s;" % (vector(width), side, name))
            lines.append("  wire %snow_%s_%s = %s;" % (vector(width), side, name, present))
            data = "%s_d_%s" % (side, name)
            if info["load"]:
                lines.append("  wire %s_e_%s;" % (side, name))
                data = "(%s_e_%s ? %s_d_%s : now_%s_%s)" % (side, name, side, name, side, name)
            if info["gated"]:
                data = "(%s_enable ? %s : now_%s_%s)" % (side, data, side, name)
            if info["reset"] is not None:
                data = "rst_n ? %s : %d'b%s" % (data, width, info["reset"])
            lines.append("  wire %snext_%s_%s = %s;" % (vector(width), side, name, data))
        connections = ["    .%s(%s)" % (name, name) for name, _ in inputs]
        connections += ["    .%s(%s_%s)" % (name, side, name) for name, _ in outputs]
        connections.append("    .enable(%s_enable)" % side)
        for register in sorted(registers[side]):
            name = net(register)
            connections.append("    .q__%s(now_%s_%s)" % (name, side, name))
            connections.append("    .d__%s(%s_d_%s)" % (name, side, name))
            if registers[side][register]["load"]:
                connections.append("    .e__%s(%s_e_%s)" % (name, side, name))
        lines.append("  %s %s (\n%s\n  );" % (module_name, side, ",\n".join(connections)))
        lines.append("")

    lines.append("  // Next state, taken from gold where both sides agree")
    for register in common:
        lines.append("  assign n_%s = next_gold_%s;" % (net(register), net(register)))
    for side in ("gold", "gate"):
        for register in own:
            if register in registers[side]:
                lines.append("  assign n_%s_%s = next_%s_%s;" % (side, net(register), side, net(register)))
    lines.append("")
    known = set(registers["gold"]) | set(registers["gate"])
    terms = ["(%s)" % substitute(expression, known) for expression in invariants] or ["1'b1"]
    lines.append("  assign invariants_hold = %s;" % " &&\n    ".join(terms))
    terms = ["gold_%s == gate_%s" % (name, name) for name, _ in outputs]
    lines.append("  assign outputs_agree = %s;" % " &&\n    ".join(terms))
    terms = ["next_gold_%s == next_gate_%s" % (net(register), net(register)) for register in common] or ["1'b1"]
    lines.append("  assign common_agree = %s;" % " &&\n    ".join(terms))
    lines.append("")
    lines.append("endmodule")
    lines.append("")


def write_chain(lines, mode, depth, inputs, registers, common, own):
    """Steps 0 to depth: from an equal start in reset (base) or from any state (step)."""
    ports = []
    for step in range(depth + 1):
        ports += ["  input wire %sin%d_%s" % (vector(width), step, name) for name, width in inputs]
    for register in common:
        ports.append("  input wire %ss0_%s" % (vector(registers["gold"][register]["width"]), net(register)))
    for side in ("gold", "gate"):
        for register in own:
            if register in registers[side]:
                ports.append("  input wire %ss0_%s_%s" % (vector(registers[side][register]["width"]), side,
                                                         net(register)))
    lines.append("module estimator_%s (" % mode)
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")

    # An equal start gives a register that only one side has no constraint
    both = [register for register in own if register in registers["gold"] and register in registers["gate"]]
    if mode == "base":
        lines.append("  // Both copies start from the same state, with rst_n low")
        lines.append("  always @* assume (!in0_rst_n);")
        for register in both:
            lines.append("  always @* assume (s0_gold_%s == s0_gate_%s);" % (net(register), net(register)))
        lines.append("")

    for step in range(depth + 1):
        for register in common:
            lines.append("  wire %ss%d_%s;" % (vector(registers["gold"][register]["width"]), step + 1,
                                                net(register)))
        for side in ("gold", "gate"):
            for register in own:
                if register in registers[side]:
                    lines.append("  wire %ss%d_%s_%s;" % (vector(registers[side][register]["width"]), step + 1,
                                                         side, net(register)))
        lines.append("  wire invariants_hold%d, outputs_agree%d, common_agree%d;" % (step, step, step))
        connections = ["    .%s(in%d_%s)" % (name, step, name) for name, _ in inputs]
        for register in common:
            connections.append("    .q_%s(s%d_%s)" % (net(register), step, net(register)))
            connections.append("    .n_%s(s%d_%s)" % (net(register), step + 1, net(register)))
        for side in ("gold", "gate"):
            for register in own:
                if register in registers[side]:
                    name = "%s_%s" % (side, net(register))
                    connections.append("    .q_%s(s%d_%s)" % (name, step, name))
                    connections.append("    .n_%s(s%d_%s)" % (name, step + 1, name))
        connections += ["    .invariants_hold(invariants_hold%d)" % step, "    .outputs_agree(outputs_agree%d)" % step,
                        "    .common_agree(common_agree%d)" % step]
        lines.append("  estimator_pair step%d (\n%s\n  );" % (step, ",\n".join(connections)))
        verb = "assert" if mode == "base" or step == depth else "assume"
        lines.append("  always @* %s (invariants_hold%d);" % (verb, step))
        lines.append("  always @* %s (outputs_agree%d);" % (verb, step))
        lines.append("  always @* %s (common_agree%d);" % (verb, step))
        lines.append("")
    lines.append("endmodule")
    lines.append("")


def main():
    if len(sys.argv) != 9:
        fail("usage: step_model.py DESIGN.json GOLD GATE INVARIANTS BASE_STEPS INDUCTION_STEPS OUT.json OUT.v")
    design_path, gold_name, gate_name, invariant_path, base_steps, induction_steps, json_path, verilog_path = \
        sys.argv[1:]
    depths = {"base": int(base_steps), "step": int(induction_steps)}
    with open(design_path) as handle:
        design = json.load(handle)
    for name in (gold_name, gate_name):
        if name not in design["modules"]:
            fail("module %s not in %s" % (name, design_path))
    gold = design["modules"][gold_name]
    gate = design["modules"][gate_name]
    interface = list(gold["ports"].items())
    inputs = [(name, len(port["bits"])) for name, port in interface if port["direction"] == "input"]
    outputs = [(name, len(port["bits"])) for name, port in interface if port["direction"] == "output"]
    registers = {"gold": cut_registers(gold, gold_name), "gate": cut_registers(gate, gate_name)}
    differ, invariants = read_invariants(invariant_path)

    # Registers allowed to differ, and those that only one side has, keep a state of their own on each side
    known = set(registers["gold"]) | set(registers["gate"])
    for register in differ:
        if register not in known:
            fail("%s names %s, which is no register" % (invariant_path, register))
    common = sorted(r for r in known if r in registers["gold"] and r in registers["gate"] and r not in differ)
    own = sorted(known - set(common))
    for register in common:
        if registers["gold"][register]["width"] != registers["gate"][register]["width"]:
            fail("%s has different widths" % register)
    print("step_model: %d registers in common, %d of each side's own: %s" % (len(common), len(own), " ".join(own)))
    print("step_model: %d invariants, %d outputs, %d steps from reset, induction over %d" %
          (len(invariants), len(outputs), depths["base"], depths["step"]))

    lines = ["// Generated by tests/equiv/step_model.py from %s and %s; do not edit" % (gold_name, gate_name), ""]
    write_pair(lines, gold_name, gate_name, inputs, outputs, registers, common, own, invariants)
    for mode in ("base", "step"):
        write_chain(lines, mode, depths[mode], inputs, registers, common, own)
    with open(json_path, "w") as handle:
        json.dump(design, handle)
    with open(verilog_path, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
