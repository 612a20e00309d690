import json
import sys

base, folder, *plusargs = sys.argv[1:]
design = json.load(open(base))
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{folder}/{path}" for path in design["bench"]["files"]]
design["bench"]["plusargs"] = plusargs
with open(f"{folder}/design.json", "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
