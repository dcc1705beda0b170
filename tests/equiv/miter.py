#!/usr/bin/env python3
# Miter of two versions of one module

import argparse
import json
import re
import subprocess
import sys

# The logic needs one edge in reset. The resets stay free afterwards, so longer resets are covered.
RESET_CYCLES = 1

# Memory pins that matter only while other pins are high
QUALIFIERS = {
    "we": ["ce"],
    "addr": ["ce"],
    "wdata": ["ce", "we"],
    "rd_addr": ["rd_en"],
    "wr_addr": ["wr_en"],
    "wr_data": ["wr_en"],
}


def ports_of(path, name):
    modules = json.load(open(path))["modules"]
    if name not in modules:
        sys.exit(f"miter: no module {name} in {path}")
    return {port: (info["direction"], len(info["bits"])) for port, info in modules[name]["ports"].items()}


def described(port):
    if port is None:
        return "absent"
    direction, width = port
    return f"{direction} [{width - 1}:0]"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def pattern(name):
    return re.sub(r"([][*?\\])", r"\\\1", name)


def label(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"miter: yosys failed, see {log}\n{result.stderr.strip()}")


parser = argparse.ArgumentParser()
parser.add_argument("--unpaired", help="file of registers to leave unpaired, one a line")
args = parser.parse_args()

# Compare the two interfaces
reference = ports_of("reference.json", "reference")
revised = ports_of("revised.json", "revised")
if reference != revised:
    for port in sorted(set(reference) | set(revised)):
        if reference.get(port) != revised.get(port):
            print(f"miter: port {port} is {described(reference.get(port))} in the reference "
                  f"and {described(revised.get(port))} in the revision")
    sys.exit("miter: the ports differ between the two versions")
for needed in ("clk", "reset"):
    if reference.get(needed, ("", 0))[0] != "input":
        sys.exit(f"miter: the module has no input {needed}")
inputs = {port: width for port, (direction, width) in reference.items() if direction == "input"}
outputs = {port: width for port, (direction, width) in reference.items() if direction == "output"}

# Find the registers of the same name in both versions
yosys("read_rtlil reference.il; read_rtlil revised.il; expose -dff -shared reference revised; write_json shared.json",
      "shared.log")
shared = ports_of("shared.json", "reference")
unpaired = set(open(args.unpaired).read().split()) if args.unpaired else set()
registers = {port: width for port, (direction, width) in shared.items() if port not in reference and port not in unpaired}

# Pair each of them in one register. The reference keeps it, and the revised logic reads it
# instead of its own, whose output only shows what the revision would have loaded.
script = "read_rtlil reference.il; read_rtlil revised.il"
if registers:
    script += f"; cd reference; expose -dff w:{' w:'.join(pattern(port) for port in registers)}"
    script += f"; cd revised; expose -cut w:{' w:'.join(pattern(port) for port in registers)}; cd"
script += "; write_rtlil combined.il; write_json combined.json"
yosys(script, "combine.log")
combined_reference = ports_of("combined.json", "reference")
combined_revised = ports_of("combined.json", "revised")
for port, width in registers.items():
    if combined_reference.get(port) != ("output", width) or combined_revised.get(port) != ("output", width) \
            or combined_revised.get(port + ".i") != ("input", width):
        sys.exit(f"miter: register {port} could not be paired")

lines = []
emit = lines.append

# Declare the miter ports
emit("module miter (")
emit(",\n".join(f"  input [{width - 1}:0] {escaped(port)}" for port, width in inputs.items()))
emit(");")
emit("")

# Instantiate both versions on the same inputs
for side in ("reference", "revised"):
    for port, width in list(outputs.items()) + list(registers.items()):
        emit(f"  wire [{width - 1}:0] {escaped(side + '.' + port)};")
    emit(f"  {side} {side} (")
    connections = [f"    .{escaped(port)}({escaped(port)})" for port in inputs]
    connections += [f"    .{escaped(port)}({escaped(side + '.' + port)})" for port in list(outputs) + list(registers)]
    if side == "revised":
        connections += [f"    .{escaped(port + '.i')}({escaped('reference.' + port)})" for port in registers]
    emit(",\n".join(connections))
    emit("  );")
    emit("")

# Hold the resets for the first cycles
emit("  reg [4:0] cycle = 0;")
emit("  always @(posedge clk) if (cycle != 31) cycle <= cycle + 1;")
emit(f"  always @* if (cycle < {RESET_CYCLES}) assume (reset);")
if "port_reset" in inputs:
    emit(f"  always @* if (cycle < {RESET_CYCLES}) assume (port_reset);")
emit("")

# Hold scan_en low. In shift mode the inserted scan flip-flops load the chain instead of the
# functional value, so only functional mode is compared, as at sign-off.
if "scan_en" in inputs:
    emit("  always @* assume (!scan_en);")
    emit("")

# Compare every output from the first reset edge on
emit("  always @* if (!$initstate) begin")
for port in outputs:
    gold, gate = escaped("reference." + port), escaped("revised." + port)
    instance, _, pin = port.rpartition(".")
    condition = ""
    if instance and pin in QUALIFIERS:
        enables = " && ".join(escaped(f"reference.{instance}.{enable}") for enable in QUALIFIERS[pin])
        condition = f"!({enables}) || "
    emit(f"    {label('output', port)}: assert ({condition}{gold} == {gate});")
emit("  end")
emit("")

# Check what the revision loads into each paired register. The load at the first reset edge
# is assumed equal instead, because a register without reset takes the unknown power-up state
# of the other registers there, and a new copy holds such a value of its own.
emit("  always @* begin")
for port in registers:
    gold, gate = escaped("reference." + port), escaped("revised." + port)
    emit(f"    if (cycle == 1) assume ({gold} == {gate});")
    emit(f"    if (cycle > 1) {label('register', port)}: assert ({gold} == {gate});")
emit("  end")
emit("")
emit("endmodule")

with open("miter.v", "w") as file:
    file.write("\n".join(lines) + "\n")
with open("registers.txt", "w") as file:
    for port, width in registers.items():
        file.write(f"{label('register', port)} {port} {width}\n")
print(f"miter: {len(inputs)} inputs, {len(outputs)} outputs, {len(registers)} paired registers, {len(unpaired)} left unpaired")
