"""Give each flip-flop of an unpacked array its RTL element name.

Synthesis reads the RTL with implicit memories off (read_slang
--no-implicit-memories), so that each unpacked array becomes one packed vector
with its left element in the top bits, and each of its flip-flops is named after
a bit of that vector: lane 0's pipe_first[1:10] gives pipe_first[9]$_DFF_P_ for
element 1. Those names collide with the RTL's own element names (pipe_first[9]
is element 9), and sign-off's rtl check then pairs registers wrongly.

This script renames each such flip-flop after its element and bit,
<array>[element][bit], or <array>[element] for one-bit elements. The arrays come
from a read of the same RTL with implicit memories on, which lists each array as
a memory with its first element (OFFSET), element count (SIZE) and element width
(WIDTH). Every array in the RTL runs upwards ([N] or [1:N]), so the vector's bit
j holds element OFFSET + SIZE - 1 - j // WIDTH, bit j % WIDTH.

Usage: array_names.py ARRAYS.json IN.v OUT.v

A flip-flop whose bit lies outside its array, a name that would be used twice,
or a netlist with no such flip-flop at all stops the script. The count for each
array is printed; an array that holds no flip-flop (combinational) shows 0.
"""

import json
import re
import sys


def read_arrays(path):
    """Return {full RTL path: (size, offset, width)} from Yosys's JSON."""
    arrays = {}
    with open(path) as handle:
        design = json.load(handle)
    for module in design["modules"].values():
        for cell in module["cells"].values():
            if not cell["type"].startswith("$mem"):
                continue
            parameters = cell["parameters"]
            memid = parameters["MEMID"]
            if not memid.startswith("\\"):
                # Generated memories (ROMs from case statements) have no RTL name
                continue
            arrays[memid[1:]] = (
                int(parameters["SIZE"], 2),
                int(parameters["OFFSET"], 2),
                int(parameters["WIDTH"], 2),
            )
    return arrays


MODULE = re.compile(r"^module\s+(\S+)")
INSTANCE = re.compile(r"^(\s+)(\S+)\s+\\(\S+)(\s+\()\s*$")
FLOP_NAME = re.compile(r"^(.*)\[(\d+)\](\$_\S*DFF\S*)$")


def module_prefix(name):
    """The instance path that a kept module's cells lie under, with a dot."""
    name = name.lstrip("\\")
    if "$" not in name:
        return ""
    # slang names a parameterised module after its instance path:
    # pid_lane$penwortham_pid.g_lane[0].u_lane
    path = name.split("$", 1)[1]
    if "." not in path:
        return ""
    return path.split(".", 1)[1] + "."


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    arrays = read_arrays(sys.argv[1])
    used = {name: 0 for name in arrays}
    names = set()
    renamed = []
    prefix = ""
    with open(sys.argv[2]) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        match = MODULE.match(line)
        if match:
            prefix = module_prefix(match.group(1))
            continue
        match = INSTANCE.match(line)
        if not match:
            continue
        indent, cell, name, tail = match.groups()
        flop = FLOP_NAME.match(name)
        if not flop:
            continue
        base, bit, suffix = flop.group(1), int(flop.group(2)), flop.group(3)
        full = prefix + base
        if full not in arrays:
            continue
        size, offset, width = arrays[full]
        if bit >= size * width:
            sys.exit(f"array_names: {full}[{bit}] lies outside {size} elements of {width} bits")
        element = offset + size - 1 - bit // width
        new = f"{base}[{element}]" + (f"[{bit % width}]" if width > 1 else "") + suffix
        key = prefix + new
        if key in names:
            sys.exit(f"array_names: {key} would be used twice")
        names.add(key)
        used[full] += 1
        lines[index] = f"{indent}{cell} \\{new}{tail}\n"
        renamed.append((prefix + name, key))
    with open(sys.argv[3], "w") as handle:
        handle.writelines(lines)
    for full in sorted(arrays):
        size, offset, width = arrays[full]
        print(f"array_names: {full} [{offset}:{offset + size - 1}] x {width} bits: "
              f"{used[full]} flip-flops renamed")
    print(f"array_names: {len(renamed)} flip-flops renamed")
    if not renamed:
        sys.exit("array_names: no flip-flop of an array was found")


if __name__ == "__main__":
    main()
