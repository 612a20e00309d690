import json
import sys

revb, output, *rest = sys.argv[1:]
files, sdc = rest[:-1], rest[-1]
design = json.load(open(revb))
design["files"] = files
design["flow"] = {"config": "lp/config.mk", "sdc": [sdc]}
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
