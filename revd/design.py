# Writes revision D's design file from revision C's: revision D's sources and its own flow
# settings, with revision C's bench, runs and cases unchanged.
import json
import sys

revc, output, config, *rest = sys.argv[1:]
files, sdc = rest[:-1], rest[-1]
design = json.load(open(revc))
design["files"] = files
design["flow"] = {"config": config, "sdc": [sdc]}
with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
