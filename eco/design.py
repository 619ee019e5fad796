import json
import sys

source = sys.argv[1].rstrip("/")
design = json.load(open(f"{source}/design.json"))


def moved(paths):
    return [f"{source}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])

json.dump(design, sys.stdout, indent=2)
print()
