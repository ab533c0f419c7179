"""Write the patched copy's design.json with paths from the project's root."""
import json
import sys

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def rooted(path):
    return f"{prefix}/{path}"


design["files"] = [rooted(name) for name in design["files"]]
design["bench"]["files"] = [rooted(name) for name in design["bench"]["files"]]
design["model"] = rooted(design["model"])
design["flow"]["config"] = rooted(design["flow"]["config"])
design["flow"]["sdc"] = [rooted(name) for name in design["flow"]["sdc"]]
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
