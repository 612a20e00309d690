"""Merge the clock gate copies of the lane stage gates (INSTANCE_leafN) back into their gate.

A copy takes the place of a leaf buffer under its gate. Before it is merged, its enable and
test enable must come from the same driver as the gate's (through buffers), and its clock from
the clock port through buffers and inverters of the same parity; its loads then move to the
gate's output and the copy is removed. Exits 1 on a copy that fails a test.
"""
import re, sys
src, dst = sys.argv[1], sys.argv[2]
text = open(src).read()
inst_re = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
insts = {}
for m in inst_re.finditer(text):
    pins = {p: n for p, n in pin_re.findall(m.group(3))}
    insts[m.group(2)] = (m.group(1), pins, m.start(), m.end())
driver = {}
for name, (master, pins, a, b) in insts.items():
    for p, n in pins.items():
        if p in ("X", "Y", "Q", "GCLK"):
            driver[n] = (name, master, pins)
BUF = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INV = re.compile(r"__(inv|clkinv)\w*_\d+$")
def source(net, parity=0):
    seen = 0
    while net in driver and seen < 100:
        name, master, pins = driver[net]
        if BUF.search(master):
            net = pins["A"]
        elif INV.search(master):
            net = pins["A"]; parity ^= 1
        else:
            return net, parity
        seen += 1
    return net, parity
copies = [n for n in insts if re.search(r"_leaf\d+$", n) and "sdlclkp" in insts[n][0]]
if not copies:
    sys.exit("merge: no clock gate copies in " + src)
remove = []
renames = {}
for c in copies:
    gate = re.sub(r"_leaf\d+$", "", c)
    if gate not in insts:
        sys.exit(f"merge: copy {c} has no gate {gate}")
    cm, cp_, _, _ = insts[c]; gm, gp, _, _ = insts[gate]
    for pin in ("GATE", "SCE"):
        if source(cp_[pin]) != source(gp[pin]):
            sys.exit(f"merge: copy {c} has {pin} from {source(cp_[pin])}, its gate from {source(gp[pin])}")
    if source(cp_["CLK"]) != source(gp["CLK"]) or source(gp["CLK"])[0] != "clk":
        sys.exit(f"merge: copy {c} has its clock from {source(cp_['CLK'])}, its gate from {source(gp['CLK'])}")
    renames[cp_["GCLK"]] = gp["GCLK"]
    remove.append(c)
# remove copies (from the end so offsets hold), then move their loads
for c in sorted(remove, key=lambda n: insts[n][2], reverse=True):
    _, _, a, b = insts[c]
    text = text[:a] + text[b:]
for old, new in renames.items():
    # An escaped name ends at white space.
    text = re.sub(r"\(\s*" + re.escape(old) + r"\s*\)", lambda m: "(" + new + (" " if new.startswith("\\") else "") + ")", text)
open(dst, "w").write(text)
print(f"merge: {len(remove)} clock gate copies merged into their gates")
