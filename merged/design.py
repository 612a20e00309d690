# Writes the merged-memory derivative's design file from revision B's: the derivative's
# sources and its own flow settings, with revision B's bench, runs and cases unchanged.
import json
import sys

revb, output, *rest = sys.argv[1:]
files, sdc = rest[:-1], rest[-1]
design = json.load(open(revb))
design["files"] = files
design["flow"] = {"config": "merged/config.mk", "sdc": [sdc]}
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
