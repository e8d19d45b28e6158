import json
import os
import sys

# The copy's design description, with the RTL, bench, specification and model paths pointing into the copy
# (build/eco/src), counted from the project's root as sign-off reads them. With --files it prints the RTL files.
if len(sys.argv) != 3:
    sys.exit("usage: eco_design.py SOURCE_DIR OUTPUT, or eco_design.py --files DESIGN_JSON")
if sys.argv[1] == "--files":
    with open(sys.argv[2]) as handle:
        print(" ".join(json.load(handle)["files"]))
    sys.exit(0)
source_dir, output = sys.argv[1], sys.argv[2]
with open(os.path.join(source_dir, "design.json")) as handle:
    design = json.load(handle)


def moved(path):
    if path is None:
        return None
    full = os.path.join(source_dir, path)
    if not os.path.exists(full):
        sys.exit(f"{full}: missing in the patched copy")
    return full


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
# The ECO runs on the frozen flow and constraints of the project, not on the copy's.
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"{output}: {len(design['files'])} RTL files, {len(bench['files'])} bench files from {source_dir}")
