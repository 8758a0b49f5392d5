import re
import sys

# Writes a one-cell netlist that instantiates a block's Liberty model under the block's own ports, from the
# header of the block's netlist.
netlist, module, wrapper, path = sys.argv[1:5]

text = open(netlist).read()
match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
if not match:
    sys.exit(f"model wrapper: no module {module} in {netlist}")
names = [name.strip() for name in match.group(1).split(",")]
declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;\s]+)\s*;", match.group(2), re.M)
declared = {name for _, _, name in declarations}
if not names or set(names) != declared:
    sys.exit(f"model wrapper: the ports of {module} and their declarations differ in {netlist}")

with open(path, "w") as handle:
    handle.write(f"module {wrapper} ({', '.join(names)});\n")
    for direction, width, name in declarations:
        handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    handle.write(f"  {module} u_model (\n    {connections});\nendmodule\n")
