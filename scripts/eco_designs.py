import json
import pathlib
import sys

# The patched copy's design files name their sources from the project's root: patched folders point into the
# copy, and the locked benches, documents and flow stay where they are.
source = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])
patched = ("rtl/", "model/", "tests/")


def moved(path):
    return str(source / path) if path.startswith(patched) else path


def moved_plusargs(plusargs, default_cases):
    words = plusargs.split()
    if not any(word.startswith("+cases=") for word in words):
        words.append("+cases=" + default_cases)
    return " ".join("+cases=" + moved(word[len("+cases="):]) if word.startswith("+cases=") else word
                    for word in words)


output.mkdir(parents=True, exist_ok=True)
for design_file in sorted((source / "designs").glob("*.json")):
    design = json.loads(design_file.read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    default_cases = bench["data"][0]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [moved_plusargs(plusargs, default_cases) for plusargs in bench["plusargs"]]
    (output / design_file.name).write_text(json.dumps(design, indent=2) + "\n")
