import re
import sys

# Deliberate faults for the self-test of check_views.py: a LEF pin under a new name, or the tables of one
# Liberty pin scaled.
action, source, target, pin = sys.argv[1:5]
text = open(source).read()

if action == "rename-pin":
    pattern = r"^(\s*(?:PIN|END)\s+)%s\s*$" % re.escape(pin)
    text, count = re.subn(pattern, lambda match: match.group(1) + pin + "_renamed", text, flags=re.M)
    if count != 2:
        sys.exit(f"alter view: pin {pin} found {count} times in {source}")
elif action == "scale-pin":
    factor = float(sys.argv[5])
    start = text.find(f'pin("{pin}")')
    end = text.find("\n    pin(", start + 1)
    if start < 0 or end < 0:
        sys.exit(f"alter view: no pin {pin} in {source}")

    def scale(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) * factor:.2f}", match.group(1))
        return f"values({numbers})"

    block, count = re.subn(r"values\((.*?)\)", scale, text[start:end], flags=re.S)
    if count == 0:
        sys.exit(f"alter view: pin {pin} has no tables in {source}")
    text = text[:start] + block + text[end:]
else:
    sys.exit(f"alter view: unknown action {action}")

open(target, "w").write(text)
print(f"alter view: {action} {pin} in {target}")
