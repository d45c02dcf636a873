# =============================================================================
# design_json.py : points a patched design.json at its copy
# =============================================================================
import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(path) as source:
    design = json.load(source)


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["spec"] = moved(design["spec"]) if design["spec"].startswith(("rtl/", "tb/")) else design["spec"]
design["model"] = moved(design["model"])

with open(path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
