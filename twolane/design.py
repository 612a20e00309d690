import json
import sys

lp, output, config, *files = sys.argv[1:]
design = json.load(open(lp))
design["files"] = files
design["flow"]["config"] = config

# Each run that plays a case names the case made at two lanes.
plusargs = []
for args in design["bench"]["plusargs"]:
    words = dict(word.lstrip("+").split("=", 1) for word in args.split())
    test = words["test"]
    if test in ("workload", "delays", "errors", "saturation", "drops", "gap", "flags"):
        args += f" +case=lanes2_{test}"
    elif test == "random":
        args += f" +case=lanes2_random{words['seed']}"
    plusargs.append(args)
design["bench"]["plusargs"] = plusargs

with open(output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
