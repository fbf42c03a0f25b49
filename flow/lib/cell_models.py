import glob
import re
import sys

# Zero-delay Verilog models of the standard cells a netlist uses, from the functions in the kit's typical Liberty.
# Flops take their state with nonblocking assignments, so clock trees of any depth sample no new data.
netlist_path, lib_dir = sys.argv[1], sys.argv[2]

with open(netlist_path) as netlist:
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s", netlist.read(), re.M)))


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit(f"cell_models: unbalanced group at {start}")


def groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        yield match.group(1), text[match.end():group_end(text, match.end() - 1)]


def top_level(body):
    # the body with its nested groups cut out
    flat, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return "".join(flat)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", top_level(body))
    return match.group(1).strip() if match else None


def expression(liberty):
    verilog = liberty.replace("!", "~").replace("*", "&").replace("+", "|")
    return {"1": "1'b1", "0": "1'b0"}.get(verilog, verilog)


def edge(signal):
    if re.fullmatch(r"\w+", signal):
        return f"posedge {signal}"
    if re.fullmatch(r"!\s*\w+", signal):
        return f"negedge {signal[1:].strip()}"
    sys.exit(f"cell_models: clock or reset {signal!r} is not a single pin")


def model(name, body):
    pins = {}
    for pin_name, pin_body in groups(body, "pin"):
        pins[pin_name.strip()] = (attribute(pin_body, "direction"), attribute(pin_body, "function"),
                                  attribute(pin_body, "state_function"), pin_body)
    ports = [(direction, pin) for pin, (direction, _, _, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(f'{direction} {pin}' for direction, pin in ports)});"]

    gating = attribute(body, "clock_gating_integrated_cell")
    if gating is not None:
        # The kit gives the clock gate as a state table, so its latch is written here from the pin roles.
        if gating != "latch_posedge_precontrol":
            sys.exit(f"cell_models: {name} is a {gating} clock gate")
        role = {}
        for pin, (_, _, _, pin_body) in pins.items():
            for kind in ("clock", "enable", "test", "out"):
                if attribute(pin_body, f"clock_gate_{kind}_pin") == "true":
                    role[kind] = pin
        lines += [
            "  reg IQ;",
            f"  always @({role['clock']} or {role['enable']} or {role['test']})",
            f"    if (!{role['clock']}) IQ = {role['enable']} | {role['test']};",
            f"  assign {role['out']} = {role['clock']} & IQ;",
        ]
    else:
        for variables, ff_body in groups(body, "ff"):
            state, inverse = [variable.strip() for variable in variables.split(",")]
            clock = edge(attribute(ff_body, "clocked_on"))
            clear, preset = attribute(ff_body, "clear"), attribute(ff_body, "preset")
            both = {"L": "1'b0", "H": "1'b1"}.get(attribute(ff_body, "clear_preset_var1"), "1'bx")
            events = [clock] + [edge(signal) for signal in (clear, preset) if signal]
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  always @({' or '.join(events)})"]
            if clear and preset:
                lines.append(f"    if (({expression(clear)}) && ({expression(preset)})) {state} <= {both}; else")
            if clear:
                lines.append(f"    if ({expression(clear)}) {state} <= 1'b0; else")
            if preset:
                lines.append(f"    if ({expression(preset)}) {state} <= 1'b1; else")
            lines.append(f"    {state} <= {expression(attribute(ff_body, 'next_state'))};")
        for variables, latch_body in groups(body, "latch"):
            state, inverse = [variable.strip() for variable in variables.split(",")]
            enable = expression(attribute(latch_body, "enable"))
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always @* if ({enable}) {state} = {expression(attribute(latch_body, 'data_in'))};"]
        if re.search(r"\bstatetable\s*\(", body):
            sys.exit(f"cell_models: {name} has a state table")
        for pin, (direction, function, _, _) in pins.items():
            if direction == "output":
                if function is None:
                    sys.exit(f"cell_models: output {pin} of {name} has no function")
                lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


found = {}
for path in sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_TT_nldm_2*.lib")):
    with open(path) as lib:
        text = lib.read()
    for match in re.finditer(r"\bcell\s*\(\s*(\w+)\s*\)\s*\{", text):
        name = match.group(1)
        if name in used and name not in found:
            found[name] = model(name, text[match.end():group_end(text, match.end() - 1)])

missing = [name for name in used if name not in found]
if missing:
    sys.exit("cell_models: no Liberty cell for " + ", ".join(missing))
print("\n\n".join(found[name] for name in used))
