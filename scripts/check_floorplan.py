#!/usr/bin/env python3

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from dataclasses import dataclass, replace

import numpy as np

# TARGETS
# One set per outline. The base set holds the released layout (flow/config.mk) to its
# targets; the compact set holds the derivative of flow/compact to its own and takes
# the base's values where the derivative keeps them; the fast set holds the speed grade
# of fast/ and the lp set the low-power revision of lp/ to the base's outline, macros and
# pins and to their own spare plans. The twolane set holds the low-power revision at two
# lanes (twolane/config.mk) to an outline of its own with no memory in the band.
# The merged set holds the merged-memory derivative (merged/config.mk) to an outline of
# its own with four memories in two rows clear of the core edges.
@dataclass(frozen=True)
class BandMemory:
    """A memory that stands in the band between the rows, with a column to one core edge."""
    pattern: str                # on the plain instance name
    label: str
    end: str                    # the core edge, west or east, that its column reaches
    column: float
    orientations: tuple = None  # None: those of the band row, with port 0 facing as set for it
    facing: str = None
    lanes: int = 3              # fewest lanes at which it must stand in the band


@dataclass(frozen=True)
class RowEnd:
    """A memory that is no lane's and stands at one end of a macro row."""
    pattern: str                # on the plain instance name
    label: str
    row: str
    end: str                    # west or east


@dataclass(frozen=True)
class Memory:
    """A memory of a two-row arrangement: its row, its end of the row and its orientations."""
    pattern: str                # on the plain instance name
    label: str
    row: str                    # north or south of the core's middle
    end: str                    # west or east of the core's middle
    orientations: tuple
    band_pins: tuple            # pins that must face the band between the rows


@dataclass(frozen=True)
class Flops:
    """Spare plan anchor at the centre of the flops whose plain names match the pattern."""
    pattern: str


@dataclass(frozen=True)
class Each:
    """Spare plan anchors at every placed cell whose plain name matches the pattern, each held on its own."""
    pattern: str


@dataclass(frozen=True)
class Targets:
    name: str
    title: str
    config: str
    utilization: float
    utilization_tolerance: float
    aspect: float
    aspect_tolerance: float
    channel_depth: float
    channel_pins: tuple
    port_pins: tuple
    row_orientations: dict
    row_facing: dict            # side that port 0 faces in each row
    lane_row: object            # (lane, role) -> row of a lane memory
    row_counts: dict            # memories in each row, or None
    coefficients_east: bool     # a lane's coefficients east of its state memories in a shared row
    band: tuple
    row_ends: tuple
    pair_gap: float
    signal_layers: tuple
    pin_sides: list
    south_pins: str             # east: east of the south row, clk in a south channel; gap: in the widest south gap
    south_pitch: float          # fewest um between neighbouring south pin centres, or None
    register_flops: str         # flops kept behind the apb_* pins, or None
    register_reach: float
    core_chains: int
    chain_balance: float
    spare_share: float
    spare_share_tolerance: float
    spare_reach: float
    spare_kinds: dict
    spare_plan_title: str
    # Cells needed within the reach of each anchor: (group, anchor nets or ports or
    # Flops, cell, cell with its drive, or clock domain, count)
    spare_plan: list
    # Two rows of memories standing free of the core edges, each with a channel on every
    # side, in place of the rows on the core edges; empty for the row outlines.
    memories: tuple = ()
    # A placed DEF whose outline, pins and memories this one must equal, or None.
    reference: str = None
    # A keep list whose every net the spare plan must name, or None. With it, the spare plan's
    # entries carry the change that used the cells as a fifth item, every entry is printed,
    # and each spare cell is allotted to one entry at most.
    keep_list: str = None


BASE = Targets(
    name="base",
    title="the released base layout",
    config="flow/config.mk",
    utilization=0.45,
    utilization_tolerance=0.015,
    aspect=1.5,
    aspect_tolerance=0.05,
    channel_depth=60.0,
    channel_pins=("csb0", "web0"),
    port_pins=("clk0",),
    row_orientations={"north": ("N", "FN"), "south": ("FS", "S"), "band": ("N",)},
    row_facing={"north": "south", "south": "north", "band": "south"},
    lane_row=lambda lane, role: "north" if lane == 0 or (lane == 2 and role != "coef") else "south",
    row_counts=None,
    coefficients_east=True,
    band=(BandMemory(r"u_align\.u_delay\.u_macro$", "alignment memory", "east", 150.0),),
    row_ends=(),
    pair_gap=20.0,
    signal_layers=("met1", "met4"),
    pin_sides=[
        ("probe_*", "west"),
        ("drive_*", "east"),
        ("apb_*", "south"),
        ("scan_*", "south"),
        ("clk", "south"),
        ("rst_n", "south"),
    ],
    south_pins="east",
    south_pitch=None,
    register_flops=None,
    register_reach=None,
    core_chains=8,
    chain_balance=0.02,
    spare_share=0.02,
    spare_share_tolerance=0.002,
    spare_reach=150.0,
    spare_kinds={
        "gate": Counter({"conb": 1, "inv": 2, "nand2": 1, "nor2": 1, "nor2b": 1, "a21oi": 1}),
        "drive": Counter({"conb": 1, "inv": 4}),
        "core": Counter({"conb": 1, "flop": 2, "and3": 1, "and3b": 1, "nor3b": 1, "a21o": 2}),
        "apb": Counter({"conb": 1, "flop": 4, "inv": 2}),
        "read": Counter({"conb": 1, "mux2": 4}),
    },
    # Cells that revision B and a second change of its size need within the reach of each tap.
    spare_plan_title="revision B twice over within reach",
    spare_plan=[
        ("lane 0 state write", ["u_lane[0].state_write"], "nor2b", 2),
        ("lane 1 state write", ["u_lane[1].state_write"], "nor2b", 2),
        ("lane 2 state write", ["u_lane[2].state_write"], "nor2b", 2),
        ("frame gap", ["u_bin_seq.frame_gap_hold"], "inv_4", 2),
        ("frame gap", ["u_bin_seq.frame_gap_hold"], "inv", 4),
        ("saturation strobe", ["u_harm_sum.sum_saturated"], "inv_4", 2),
        ("saturation strobe", ["u_harm_sum.sum_saturated"], "inv", 4),
        ("harmonic sum", ["u_harm_sum.sum_cavity[0]"], "core_clk", 8),
        ("harmonic sum", ["u_harm_sum.sum_cavity[0]"], "and3", 2),
        ("harmonic sum", ["u_harm_sum.sum_cavity[0]"], "and3b", 4),
        ("harmonic sum", ["u_harm_sum.sum_cavity[0]"], "nor3b", 2),
        ("harmonic sum", ["u_harm_sum.sum_cavity[0]"], "a21o", 8),
        ("status clear", ["u_regs.clear_now"], "inv_4", 2),
        ("status synchronizers", ["u_regs.clear_now"], "apb_clk", 16),
        ("read path", ["apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]"], "mux2", 8),
    ],
)

# The compact derivative (flow/compact/macros.tcl, ends arrangement): two mirrored pairs in
# each row, lane 0's coefficients at the west end of the band and the alignment memory at
# the east end, and the APB, test and clock pins in the gap between the south pairs.
COMPACT = replace(
    BASE,
    name="compact",
    title="the compact derivative",
    config="flow/compact/config.mk",
    utilization=0.65,
    row_orientations={"north": ("N", "FN"), "south": ("FS", "S")},
    row_facing={"north": "south", "south": "north"},
    lane_row=lambda lane, role: ("band" if (lane, role) == (0, "coef")
                                 else "north" if lane in (0, 2) and role != "coef" else "south"),
    row_counts={"north": 4, "south": 4, "band": 2},
    coefficients_east=False,
    band=(BandMemory(r"u_lane\[0\]\.u_coef\.u_macro$", "lane 0 coefficients", "west", 150.0, ("S",), "north"),
          BandMemory(r"u_align\.u_delay\.u_macro$", "alignment memory", "east", 150.0, ("N",), "south")),
    south_pins="gap",
    south_pitch=1.38,
    register_flops="u_regs.*",
    register_reach=150.0,
    spare_kinds={
        "gate": Counter({"conb": 1, "inv": 2, "nand2": 1, "nor2": 1, "nor2b": 1, "a21oi": 1}),
        "drive": Counter({"conb": 1, "inv": 4}),
        "core": Counter({"conb": 1, "flop": 2, "and3": 1, "nor3b": 1, "a21o": 1, "a21oi": 1}),
        "apb": Counter({"conb": 1, "flop": 4, "inv": 2}),
        "read": Counter({"conb": 1, "mux2": 4}),
    },
    # Revision B's function is in the derivative's netlist, so its cells serve the likely
    # late changes, each anchored at the centre of its unit's flops or at the port drivers.
    spare_plan_title="likely changes within reach",
    spare_plan=[
        ("harmonic sum", Flops("u_harm_sum.*"), "core_clk", 4),
        ("harmonic sum", Flops("u_harm_sum.*"), "inv_4", 2),
        ("saturation flags", Flops("u_regs.saturation_flag*"), "core_clk", 2),
        ("lane 0", Flops("u_lane[0].*"), "core_clk", 2),
        ("lane 1", Flops("u_lane[1].*"), "core_clk", 2),
        ("lane 2", Flops("u_lane[2].*"), "core_clk", 2),
        ("receiver", Flops("u_probe_rx.*"), "core_clk", 2),
        ("saturation synchronizer", Flops("u_regs.u_saturation_sync.*"), "apb_clk", 8),
        ("configuration registers", Flops("u_regs.config_*"), "apb_clk", 8),
        ("handshake hold registers", Flops("u_regs.held_*"), "apb_clk", 8),
        ("read path", ["apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]"], "mux2", 8),
        ("sequencer", Flops("u_bin_seq.*"), "inv_4", 2),
        ("sequencer", Flops("u_bin_seq.*"), "core_clk", 2),
        ("alignment", Flops("u_align.*"), "inv_4", 2),
        ("alignment", Flops("u_align.*"), "core_clk", 2),
    ],
)

# The 90 MHz speed grade (fast/config.mk): the base's outline, memory rows and pins, so
# that it is a drop-in for the base, with revision B's function in its netlist. Its likely
# late changes are timing fixes on the core clock, so each lane, the sequencer, the
# harmonic sum and the alignment keep core flops within reach, and each group of APB
# registers one APB flop cluster.
FAST = replace(
    BASE,
    name="fast",
    title="the 90 MHz speed grade",
    config="fast/config.mk",
    spare_kinds=COMPACT.spare_kinds,
    spare_plan_title="likely changes within reach",
    spare_plan=[
        ("harmonic sum", Flops("u_harm_sum.*"), "core_clk", 2),
        ("harmonic sum", Flops("u_harm_sum.*"), "inv_4", 2),
        ("saturation flags", Flops("u_regs.saturation_flag*"), "core_clk", 2),
        ("lane 0", Flops("u_lane[0].*"), "core_clk", 2),
        ("lane 1", Flops("u_lane[1].*"), "core_clk", 2),
        ("lane 2", Flops("u_lane[2].*"), "core_clk", 2),
        ("receiver", Flops("u_probe_rx.*"), "core_clk", 2),
        ("saturation synchronizer", Flops("u_regs.u_saturation_sync.*"), "apb_clk", 4),
        ("configuration registers", Flops("u_regs.config_*"), "apb_clk", 4),
        ("handshake hold registers", Flops("u_regs.held_*"), "apb_clk", 4),
        ("read path", ["apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]"], "mux2", 8),
        ("sequencer", Flops("u_bin_seq.*"), "inv_4", 2),
        ("sequencer", Flops("u_bin_seq.*"), "core_clk", 2),
        ("alignment", Flops("u_align.*"), "inv_4", 2),
        ("alignment", Flops("u_align.*"), "core_clk", 2),
    ],
)

# The low-power revision (lp/config.mk): the base's outline, memory rows and pins, with
# revision B's function and clock gates on the memories and the lanes' stage registers.
# Its likely late changes are a term added to or taken from a gate's enable, so every
# memory clock gate and each lane's stage gates have a gate cluster within reach, beside
# the speed grade's timing clusters.
LP = replace(
    FAST,
    name="lp",
    title="the low-power revision",
    config="lp/config.mk",
    spare_plan=FAST.spare_plan + [
        ("memory clock gate", Each("*.u_clock0_gate.u_gate"), "a21oi", 1),
        ("lane 0 stage gates", Each("u_lane[0].u_*_stage_gate.u_gate"), "a21oi", 1),
        ("lane 1 stage gates", Each("u_lane[1].u_*_stage_gate.u_gate"), "a21oi", 1),
        ("lane 2 stage gates", Each("u_lane[2].u_*_stage_gate.u_gate"), "a21oi", 1),
    ],
)

# The two-lane derivative (twolane/config.mk): the low-power revision at LANES = 2 on an
# outline of 45% from its own cell area. flow/macros.tcl puts lane 0 and the alignment
# memory in the north row, with the alignment memory at its east end, and lane 1 in the
# south row, so the band holds no memory. Its gate clusters are four cells, which keep the
# lattice over the smaller core near 2% of the cell area.
TWOLANE = replace(
    LP,
    name="twolane",
    title="the two-lane derivative",
    config="twolane/config.mk",
    row_orientations={"north": ("N",), "south": ("FS",)},
    row_facing={"north": "south", "south": "north"},
    row_counts={"north": 4, "south": 3, "band": 0},
    band=(),
    row_ends=(RowEnd(r"u_align\.u_delay\.u_macro$", "alignment memory", "north", "east"),),
    spare_kinds={**LP.spare_kinds, "gate": Counter({"conb": 1, "inv": 1, "nor2b": 1, "a21oi": 1})},
    # The stage gates are copied once for each cluster of their flops before the clock tree
    # is built, so on a routed DEF every copy (u_gate_leafN) counts as a gate.
    spare_plan=[entry for entry in FAST.spare_plan if not entry[0].startswith("lane 2")] + [
        ("memory clock gate", Each("*.u_clock0_gate.u_gate"), "a21oi", 1),
        ("lane 0 stage gates", Each("u_lane[0].u_*_stage_gate.u_gate*"), "a21oi", 1),
        ("lane 1 stage gates", Each("u_lane[1].u_*_stage_gate.u_gate*"), "a21oi", 1),
    ],
)

# The merged-memory derivative (merged/config.mk): revision B's function at three lanes with
# each lane's state and coefficients in one memory read through both ports. merged/macros.tcl
# stands the four memories in two rows of two, clear of the core edges, with port 1 of every
# lane memory and port 0 of the alignment memory facing the band between the rows, and a
# channel on each side of every memory. The probe pins enter at the band middle, the drive
# pins leave beside the alignment memory, and the APB, test and clock pins share the south
# edge of the central column with the register file behind them.
MERGED = replace(
    BASE,
    name="merged",
    title="the merged-memory derivative",
    config="merged/config.mk",
    row_orientations={},
    row_facing={},
    lane_row=None,
    row_counts=None,
    coefficients_east=False,
    band=(),
    memories=(
        Memory(r"^u_lane\[0\]\.u_memory\.u_sram\.u_macro$", "lane 0", "north", "west", ("FS",), ("dout1[0]",)),
        Memory(r"^u_lane\[1\]\.u_memory\.u_sram\.u_macro$", "lane 1", "north", "east", ("S",), ("dout1[0]",)),
        Memory(r"^u_lane\[2\]\.u_memory\.u_sram\.u_macro$", "lane 2", "south", "west", ("N",), ("dout1[0]",)),
        Memory(r"^u_align\.u_delay\.u_macro$", "alignment memory", "south", "east", ("FS",), ("clk0",)),
    ),
    south_pins="column",
    register_flops="u_regs.*",
    register_reach=300.0,
    spare_kinds=COMPACT.spare_kinds,
    spare_plan_title="likely changes within reach",
    spare_plan=[
        ("harmonic sum", Flops("u_harm_sum.*"), "core_clk", 4),
        ("harmonic sum", Flops("u_harm_sum.*"), "inv_4", 2),
        ("saturation flags", Flops("u_regs.saturation_flag*"), "core_clk", 2),
        ("lane 0", Flops("u_lane[0].*"), "core_clk", 4),
        ("lane 1", Flops("u_lane[1].*"), "core_clk", 4),
        ("lane 2", Flops("u_lane[2].*"), "core_clk", 4),
        ("lane 0 staging buffer", Flops("u_lane[0].u_memory.staged_*"), "core_clk", 4),
        ("lane 1 staging buffer", Flops("u_lane[1].u_memory.staged_*"), "core_clk", 4),
        ("lane 2 staging buffer", Flops("u_lane[2].u_memory.staged_*"), "core_clk", 4),
        ("memory schedule", Flops("u_mem_sched.*"), "core_clk", 4),
        ("receiver", Flops("u_probe_rx.*"), "core_clk", 4),
        ("saturation synchronizer", Flops("u_regs.u_saturation_sync.*"), "apb_clk", 8),
        ("configuration registers", Flops("u_regs.config_*"), "apb_clk", 8),
        ("handshake hold registers", Flops("u_regs.held_*"), "apb_clk", 8),
        ("read path", ["apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]"], "mux2", 8),
        ("sequencer", Flops("u_bin_seq.*"), "inv_4", 2),
        ("sequencer", Flops("u_bin_seq.*"), "core_clk", 4),
        ("alignment", Flops("u_align.*"), "inv_4", 2),
        ("alignment", Flops("u_align.*"), "core_clk", 4),
    ],
)

# Revision D (revd/config.mk): the base's all-layer stepping with revision C's function in its
# RTL, a drop-in for the base. Its outline, pins and memories must equal the base's placed
# layout, its utilization is counted as the base's (synthesized cells and memories before
# scan, taps and repair) and held within half a point of 45%, and its spare plan must hold
# revision B's and revision C's cells together once within reach of the keep-list nets that
# each tapped, as their cell tables list them.
REVD_ERRORS = ["u_regs.sticky_error[%d]" % bit for bit in range(5)] + ["u_regs.error_any"]
REVD_DECISION = ["u_align.drive_hold", "u_align.beat_out", "u_align.drive_enable"]
REVD = replace(
    BASE,
    name="revd",
    title="revision D",
    config="revd/config.mk",
    utilization_tolerance=0.005,
    reference="build/flow/cfb_placed.def",
    keep_list="revd/taps.txt",
    spare_plan_title="revisions B and C once within reach, each cell allotted once",
    spare_plan=[
        ("lane 0 state write", ["u_lane[0].state_write"], "nor2b", 1, "B"),
        ("lane 1 state write", ["u_lane[1].state_write"], "nor2b", 1, "B"),
        ("lane 2 state write", ["u_lane[2].state_write"], "nor2b", 1, "B"),
        ("frame gap", ["u_bin_seq.frame_gap_hold"], "inv_4", 1, "B"),
        ("frame gap", ["u_bin_seq.frame_gap_hold"], "inv", 1, "B"),
        ("saturation strobe", ["u_harm_sum.sum_saturated"], "inv_4", 1, "B"),
        ("saturation strobe", ["u_harm_sum.sum_saturated"], "inv", 1, "B"),
        ("harmonic sum cavity", ["u_harm_sum.sum_cavity[0]", "u_harm_sum.sum_cavity[1]"], "core_clk", 4, "B"),
        ("harmonic sum cavity", ["u_harm_sum.sum_cavity[0]", "u_harm_sum.sum_cavity[1]"], "and3", 1, "B"),
        ("harmonic sum cavity", ["u_harm_sum.sum_cavity[0]", "u_harm_sum.sum_cavity[1]"], "and3b", 2, "B"),
        ("harmonic sum cavity", ["u_harm_sum.sum_cavity[0]", "u_harm_sum.sum_cavity[1]"], "nor3b", 1, "B"),
        ("harmonic sum cavity", ["u_harm_sum.sum_cavity[0]", "u_harm_sum.sum_cavity[1]"], "a21o", 4, "B"),
        ("status clear", ["u_regs.clear_now"], "inv", 1, "B"),
        ("status clear", ["u_regs.clear_now"], "apb_clk", 8, "B"),
        ("STATUS read select", ["u_regs.status_select", "apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]",
                                "apb_prdata[11]"], "mux2", 4, "B"),
        ("CONFIG write strobe", ["u_regs.config_write"], "apb_clk", 1, "C"),
        ("CONFIG write strobe", ["u_regs.config_write"], "mux2", 1, "C"),
        ("CONFIG write strobe", ["u_regs.config_write"], "inv", 4, "C"),
        ("CONFIG read select", ["u_regs.config_select", "apb_prdata[31]"], "mux2", 1, "C"),
        ("sticky errors", REVD_ERRORS, "nor2", 1, "C"),
        ("sticky errors", REVD_ERRORS, "nor2b", 1, "C"),
        ("sticky errors", REVD_ERRORS, "a21oi", 1, "C"),
        ("sticky errors", REVD_ERRORS, "nand2", 1, "C"),
        ("sticky errors", REVD_ERRORS, "inv", 1, "C"),
        ("sticky errors", REVD_ERRORS, "inv_4", 1, "C"),
        ("frame decision", REVD_DECISION, "core_clk", 3, "C"),
        ("frame decision", REVD_DECISION, "and3b", 2, "C"),
        ("frame decision", REVD_DECISION, "a21o", 1, "C"),
    ],
)

OUTLINES = {targets.name: targets for targets in (BASE, COMPACT, FAST, LP, TWOLANE, MERGED, REVD)}

# Facts of the design rather than targets: the clock ports and the synchronizer names.
CLOCK_PORTS = {"clk": "core_clk", "apb_pclk": "apb_clk"}
SYNC_PATTERN = re.compile(r"sync|handshake|_reset$")

FLOP = re.compile(r"__s?e?df[a-z]+_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_\d+$")
INVERTER = re.compile(r"__(clk)?inv_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# CONFIG
def read_config(path, flow_home):
    if not os.path.isfile(path):
        raise CheckError(f"config {path} not found")
    names = ["PLATFORM", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CORE_UTILIZATION",
             "SYNTH_NETLIST_FILES", "ADDITIONAL_LEFS", "SC_LEF", "TECH_LEF",
             "POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_TCL", "CFB_SPARES_TCL"]
    rules = "".join(f"$(info {name}={{$({name})}})\n" for name in names)
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as probe:
        probe.write(f"include {os.path.abspath(path)}\n{rules}all: ;\n")
    try:
        result = subprocess.run(
            ["make", "-s", "-f", probe.name, f"FLOW_HOME={flow_home}",
             f"PLATFORM_DIR={flow_home}/platforms/$(PLATFORM)", "all"],
            capture_output=True, text=True)
    finally:
        os.unlink(probe.name)
    if result.returncode != 0:
        raise CheckError(f"make could not read {path}: {result.stderr.strip()}")
    config = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\w+)=\{(.*)\}$", line)
        if match:
            config[match.group(1)] = match.group(2).strip()
    return config


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(\s+[A-Z]+)?\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))
                centre = None
                if rects:
                    x1, y1, x2, y2 = map(float, rects[0])
                    centre = ((x1 + x2) / 2, (y1 + y2) / 2)
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", centre)
            macros[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": (kind.group(1) + (kind.group(2) or "")).strip() if kind else "",
                "pins": pins,
            }
    return macros


# DEF
def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "rows": [], "components": {},
              "pins": {}, "nets": {}, "routed_layers": set()}

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        return match.group(1)

    for item in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        design["components"][name] = {"master": master, "place": location}

    for item in section("PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        special = "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest
        design["pins"][name] = {
            "net": net, "direction": direction.group(1) if direction else "",
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": special}

    for item in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        design["nets"][name] = terms
        if len(head) > 1:
            design["routed_layers"].update(re.findall(r"\b(met\d|li1)\b", head[1]))
    return design


# NETLIST AREA
def netlist_area(paths, lef):
    area = 0.0
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(path).read(), re.M):
            macro = lef.get(match.group(1))
            if macro and macro["class"].startswith("CORE"):
                area += macro["width"] * macro["height"]
    if area == 0.0:
        raise CheckError("the netlist holds no cells of the LEF")
    return area


class Design:
    def __init__(self, definition, lef):
        self.d = definition
        self.lef = lef
        self.loads = defaultdict(list)      # net -> [(component, pin)]
        self.driver = {}                    # net -> (component, pin) or ("PIN", port)
        self.net_of = {}                    # (component, pin) -> net
        for net, terms in definition["nets"].items():
            for component, pin in terms:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    port = definition["pins"].get(pin, {})
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = self.master(component)
                direction = lef.get(master, {}).get("pins", {}).get(pin, ("INPUT", None))[0]
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def row_height(self):
        heights = sorted({round(row[1], 3) for row in self.d["rows"]})
        steps = [b - a for a, b in zip(heights, heights[1:])]
        if not steps:
            raise CheckError("the DEF has fewer than two row heights")
        return min(steps)

    def master(self, component):
        return self.d["components"][component]["master"]

    def box(self, component):
        place = self.d["components"][component]["place"]
        macro = self.lef[self.master(component)]
        width, height = macro["width"], macro["height"]
        if place[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return place[0], place[1], place[0] + width, place[1] + height

    def centre(self, component):
        x1, y1, x2, y2 = self.box(component)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def source(self, net):
        """Driver of a net, looking back through buffers."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            component, pin = self.driver[net]
            if component == "PIN" or not BUFFER.search(self.master(component)):
                return component, pin
            net = self.net_of.get((component, "A"))
        return None, None

    def clock_of(self, flop):
        net = self.net_of.get((flop, "CLK")) or self.net_of.get((flop, "CLK_N"))
        seen = set()
        while net and net not in seen:
            seen.add(net)
            component, pin = self.driver.get(net, (None, None))
            if component is None:
                return None
            if component == "PIN":
                return CLOCK_PORTS.get(plain(pin))
            master = self.master(component)
            if CLOCK_GATE.search(master):
                net = self.net_of.get((component, "CLK"))
            elif BUFFER.search(master) or INVERTER.search(master):
                net = self.net_of.get((component, "A"))
            else:
                return None
        return None

    def scan_successors(self, net):
        """SCD pins and scan_out ports reached from a net through buffers."""
        flops, ports, stack, seen = [], [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads.get(current, []):
                if component == "PIN":
                    if plain(pin).startswith("scan_out"):
                        ports.append(plain(pin))
                elif pin == "SCD":
                    flops.append(component)
                elif (BUFFER.search(self.master(component)) or INVERTER.search(self.master(component))) \
                        and pin == "A":
                    output = "Y" if INVERTER.search(self.master(component)) else "X"
                    if (component, output) in self.net_of:
                        stack.append(self.net_of[(component, output)])
        return flops, ports


def core_box(design):
    rows = design.d["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    height = design.row_height()
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + height)


def pin_side(design, macro, pins):
    """Side of a placed macro that holds the given pins."""
    x1, y1, x2, y2 = design.box(macro)
    place = design.d["components"][macro]["place"]
    lef = design.lef[design.master(macro)]
    votes = Counter()
    for pin in pins:
        if pin not in lef["pins"] or lef["pins"][pin][1] is None:
            continue
        px, py = lef["pins"][pin][1]
        orient = place[2]
        if orient == "N":
            x, y = x1 + px, y1 + py
        elif orient == "S":
            x, y = x2 - px, y2 - py
        elif orient == "FN":
            x, y = x2 - px, y1 + py
        elif orient == "FS":
            x, y = x1 + px, y2 - py
        else:
            raise CheckError(f"macro {macro} has orientation {orient}")
        gaps = {"south": y - y1, "north": y2 - y, "west": x - x1, "east": x2 - x}
        votes[min(gaps, key=gaps.get)] += 1
    if not votes:
        raise CheckError(f"macro {macro} has none of the pins {', '.join(pins)}")
    return votes.most_common(1)[0][0]


def macro_row(design, macro, core):
    """north or south for a macro on that core edge, band for one between the rows."""
    x1, y1, x2, y2 = design.box(macro)
    height = design.row_height()
    if y2 >= core[3] - height:
        return "north"
    if y1 <= core[1] + height:
        return "south"
    return "band"


def channel_box(design, macro, side, depth):
    x1, y1, x2, y2 = design.box(macro)
    return {"south": (x1, y1 - depth, x2, y1), "north": (x1, y2, x2, y2 + depth),
            "west": (x1 - depth, y1, x1, y2), "east": (x2, y1, x2 + depth, y2)}[side]


def band_memory(targets, macro):
    return next((entry for entry in targets.band if re.search(entry.pattern, plain(macro))), None)


def row_end(targets, macro):
    return next((entry for entry in targets.row_ends if re.search(entry.pattern, plain(macro))), None)


def spare_count(design, domain, cells, wanted):
    """Spare cells of a cluster that serve as the wanted kind: a clock domain's flops or a cell type."""
    found = 0
    for cell in cells:
        master = design.master(cell)
        if wanted in ("core_clk", "apb_clk"):
            found += FLOP.search(master) is not None and domain.get(cell) == wanted
        elif re.search(r"_\d+$", wanted):
            found += master.endswith("__" + wanted)
        else:
            found += re.sub(r"^.*__|_\d+$", "", master) == wanted
    return found


def flop_centre(design, pattern):
    """Centre of the placed flops whose plain names match, and their count."""
    points = [design.centre(name) for name, component in design.d["components"].items()
              if FLOP.search(component["master"]) and component["place"] is not None
              and glob_match(pattern, plain(name))]
    if not points:
        return None, 0
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)), len(points)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# CHECKS
def check_config(config, targets):
    results = []
    low, high = config.get("MIN_ROUTING_LAYER", ""), config.get("MAX_ROUTING_LAYER", "")
    layers = targets.signal_layers
    results.append(("routing layers", (low, high) == layers,
                    f"signals on {low or 'unset'} to {high or 'unset'}, target {layers[0]} to {layers[1]}"))
    swap = os.path.basename(config.get("POST_FLOORPLAN_TCL", ""))
    stitch = [os.path.basename(config.get(name, "")) for name in ("POST_GLOBAL_PLACE_TCL", "CFB_SPARES_TCL")]
    results.append(("scan hooks", swap == "scan_swap.tcl" and "spares_chains.tcl" in stitch,
                    f"floorplan hook {swap or 'unset'}, placement hook {' '.join(s for s in stitch if s) or 'unset'}"))
    return results


def check_floorplan(design, cell_area, targets):
    results = []
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [name for name, component in design.d["components"].items()
              if design.lef.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    macro_area = sum(design.lef[design.master(m)]["width"] * design.lef[design.master(m)]["height"] for m in macros)
    utilization = (cell_area + macro_area) / core_area
    results.append(("utilization", abs(utilization - targets.utilization) <= targets.utilization_tolerance,
                    f"{100 * utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, "
                    f"{core_area:.0f} um2 core), target {100 * targets.utilization:.0f} "
                    f"+- {100 * targets.utilization_tolerance:.1f}%"))

    ratio = (core[2] - core[0]) / (core[3] - core[1])
    results.append(("outline", abs(ratio - targets.aspect) <= targets.aspect_tolerance,
                    f"core {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um, "
                    f"aspect {ratio:.2f}, target {targets.aspect:.2f}"))

    if targets.memories:
        return check_memory_rows(design, targets, results, macros, core)

    rows = {macro: macro_row(design, macro, core) for macro in macros
            if design.d["components"][macro]["place"] is not None}
    wrong = []
    for macro in macros:
        place = design.d["components"][macro]["place"]
        if place is None:
            wrong.append(f"{plain(macro)} unplaced")
            continue
        row = rows[macro]
        entry = band_memory(targets, macro) if row == "band" else None
        if entry is not None and entry.orientations is not None:
            orientations, facing = entry.orientations, entry.facing
        elif row in targets.row_orientations:
            orientations, facing = targets.row_orientations[row], targets.row_facing[row]
        else:
            wrong.append(f"{plain(macro)} {place[2]} in the {row} row, which has no place for it")
            continue
        if place[2] not in orientations:
            wrong.append(f"{plain(macro)} {place[2]} in the {row} row")
        elif pin_side(design, macro, targets.port_pins) != facing:
            wrong.append(f"{plain(macro)} has port 0 on its {pin_side(design, macro, targets.port_pins)} side")
    names = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
    described = [f"{row + ' row' if row != 'band' else row} {' or '.join(names[o] for o in orientations)}"
                 for row, orientations in targets.row_orientations.items()]
    described.append("port 0 facing the band")
    described += [f"{entry.label} {' or '.join(names[o] for o in entry.orientations)} with port 0 facing {entry.facing}"
                  for entry in targets.band if entry.orientations is not None]
    results.append(("macro orientation", bool(macros) and not wrong,
                    f"{len(macros)} macros, {', '.join(described)}"
                    + (f", wrong: {', '.join(wrong)}" if wrong else "")))

    misplaced = []
    lanes = (len(macros) - 1) // 3
    groups = defaultdict(list)
    for macro, row in rows.items():
        entry = band_memory(targets, macro)
        end = row_end(targets, macro)
        match = re.search(r"lane\[(\d+)\]\.u_(state_i|state_q|coef)\.u_macro$", plain(macro))
        if match:
            lane, role = int(match.group(1)), match.group(2)
            expected = targets.lane_row(lane, role)
            if row != expected:
                misplaced.append(f"{plain(macro)} in the {row} row, not the {expected}")
            groups[(row, lane)].append((role, design.box(macro)[0]))
        elif entry is not None:
            if lanes >= entry.lanes and row != "band":
                misplaced.append(f"{plain(macro)} in the {row} row, not the band")
        elif end is not None:
            box = design.box(macro)
            beyond = [other for other, other_row in rows.items() if other != macro and other_row == row
                      and (design.box(other)[2] > box[2] if end.end == "east" else design.box(other)[0] < box[0])]
            if row != end.row:
                misplaced.append(f"{plain(macro)} in the {row} row, not the {end.row}")
            elif beyond:
                misplaced.append(f"{plain(macro)} not at the {end.end} end of the {row} row, "
                                 f"{', '.join(plain(other) for other in beyond)} beyond it")
        else:
            misplaced.append(f"{plain(macro)} is no memory of the floorplan")
        if entry is not None and row == "band":
            column = core[2] - design.box(macro)[2] if entry.end == "east" else design.box(macro)[0] - core[0]
            if column < entry.column - 0.01:
                misplaced.append(f"{plain(macro)} leaves {column:.1f} um to the {entry.end} edge")
    if targets.coefficients_east:
        for (row, lane), members in groups.items():
            coefficient = [x for role, x in members if role == "coef"]
            states = [x for role, x in members if role != "coef"]
            if coefficient and states and coefficient[0] < max(states):
                misplaced.append(f"lane {lane} coefficients west of its state memories")
    counted = Counter(rows.values())
    row_names = {"north": "north row", "south": "south row", "band": "band"}
    for row, count in (targets.row_counts or {}).items():
        if counted[row] != count:
            misplaced.append(f"{counted[row]} memories in the {row_names[row]}, not {count}")
    for end in targets.row_ends:
        if not any(re.search(end.pattern, plain(macro)) for macro in rows):
            misplaced.append(f"no {end.label} placed")
    described = [f"{entry.label} {'in the band' if lanes >= entry.lanes else 'in the north row'}"
                 + (f" at its {entry.end} end" if targets.row_counts else "") for entry in targets.band]
    described += [f"{end.label} at the {end.end} end of the {row_names[end.row]}" for end in targets.row_ends]
    described += [f"{counted[row]} in the {row_names[row]}" for row in (targets.row_counts or {})]
    results.append(("macro rows", bool(macros) and not misplaced,
                    f"{lanes} lanes, {', '.join(described)}"
                    + (f", {'; '.join(misplaced)}" if misplaced else "")))

    blocked = []
    channels = {}
    depth = targets.channel_depth
    for macro in macros:
        side = pin_side(design, macro, targets.channel_pins)
        box = channel_box(design, macro, side, depth)
        channels[macro] = box
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            blocked.append(f"{plain(macro)} {side} channel leaves the core")
        for other in macros:
            if other != macro and overlaps(box, design.box(other)):
                blocked.append(f"{plain(macro)} {side} channel meets {plain(other)}")
    for first in macros:
        for second in macros:
            if first < second and rows.get(first) == rows.get(second) != "band":
                a, b = design.box(first), design.box(second)
                spacing = max(a[0], b[0]) - min(a[2], b[2])
                if spacing < targets.pair_gap - 0.01:
                    blocked.append(f"{plain(first)} and {plain(second)} {spacing:.1f} um apart")
    results.append(("macro channels", bool(macros) and not blocked,
                    f"{depth:.0f} um on the pin side of {len(macros)} macros, "
                    f"{targets.pair_gap:.0f} um between row neighbours"
                    + (f", {'; '.join(blocked)}" if blocked else "")))

    south = sorted((design.box(m) for m in macros if rows.get(m) == "south"), key=lambda box: box[0])
    north = [design.box(m) for m in macros if rows.get(m) == "north"]
    south_top = max((box[3] for box in south), default=core[1])
    north_bottom = min((box[1] for box in north), default=core[3])
    band_middle = (south_top + north_bottom) / 2
    free_edge = max((box[2] for box in south), default=core[0])
    south_channels = [channels[m] for m in macros if rows.get(m) == "south"]
    # The widest gap between south memories, from the east edge of one to the west edge of the next.
    south_gap = max(((a[2], b[0]) for a, b in zip(south, south[1:])), key=lambda gap: gap[1] - gap[0], default=None)

    misplaced = []
    checked = 0
    streams = defaultdict(list)
    south_pins = []
    dx1, dy1, dx2, dy2 = design.d["die"]
    for name, pin in design.d["pins"].items():
        port = plain(name)
        side = next((s for pattern, s in targets.pin_sides if glob_match(pattern, port)), None)
        if side is None or pin["special"]:
            continue
        checked += 1
        if pin["place"] is None:
            misplaced.append(f"{port} unplaced")
            continue
        x, y = pin["place"]
        gaps = {"west": x - dx1, "east": dx2 - x, "south": y - dy1, "north": dy2 - y}
        actual = min(gaps, key=gaps.get)
        if actual != side:
            misplaced.append(f"{port} on {actual}")
        elif side in ("west", "east"):
            streams[side].append(y)
            if not south_top <= y <= north_bottom:
                misplaced.append(f"{port} outside the band")
        elif targets.south_pins == "gap":
            south_pins.append((x, port))
            if south_gap is None:
                misplaced.append(f"{port} with no gap between south memories")
            elif not south_gap[0] <= x <= south_gap[1]:
                misplaced.append(f"{port} at x {x:.1f} outside the south gap")
        elif port == "clk":
            if x < free_edge and not any(box[0] <= x <= box[2] for box in south_channels):
                misplaced.append(f"clk at x {x:.1f} in no south channel")
        elif x < free_edge:
            misplaced.append(f"{port} under the south row")
    for side, ys in streams.items():
        offset = sum(ys) / len(ys) - band_middle
        if abs(offset) > 0.05 * (north_bottom - south_top):
            misplaced.append(f"{side} pins centred {offset:.1f} um off the band middle")
    if targets.south_pins == "gap":
        south_pins.sort()
        pitches = [(b[0] - a[0], a[1], b[1]) for a, b in zip(south_pins, south_pins[1:])]
        closest = min(pitches, default=None)
        if closest is not None and closest[0] < targets.south_pitch - 0.001:
            misplaced.append(f"{closest[1]} and {closest[2]} {closest[0]:.2f} um apart")
        south_text = ((f"south pins in the gap x {south_gap[0]:.1f} to {south_gap[1]:.1f}" if south_gap
                       else "no gap between south memories")
                      + (f", closest {closest[0]:.2f} um apart" if closest else "")
                      + f", pitch at least {targets.south_pitch:.2f} um (three met2 tracks)")
    else:
        south_text = f"APB and scan east of x {free_edge:.1f}"
    results.append(("pin sides", checked > 0 and not misplaced,
                    f"{checked} pins, streams about y {band_middle:.1f}, {south_text}"
                    + (f", {len(misplaced)} wrong: {', '.join(misplaced[:5])}" if misplaced else "")))

    # The register file stands at the mouth of the south gap, where the APB wires leave it.
    if targets.register_flops:
        registers, count = flop_centre(design, targets.register_flops)
        if registers is None or not south_gap:
            results.append(("register file", False, f"no placed {targets.register_flops} flops" if registers is None
                            else "no gap between south memories"))
        else:
            mouth = ((south_gap[0] + south_gap[1]) / 2, south_top)
            distance = math.hypot(registers[0] - mouth[0], registers[1] - mouth[1])
            results.append(("register file", distance <= targets.register_reach,
                            f"{count} {targets.register_flops} flops centred at "
                            f"({registers[0]:.1f}, {registers[1]:.1f}), {distance:.1f} um from the mouth of the south gap "
                            f"at ({mouth[0]:.1f}, {mouth[1]:.1f}), target {targets.register_reach:.0f} um"))

    highest = int(targets.signal_layers[1][3:])
    high_layers = sorted(layer for layer in design.d["routed_layers"]
                         if layer.startswith("met") and int(layer[3:]) > highest)
    results.append(("signal wires", not high_layers,
                     f"no signal wire above {targets.signal_layers[1]}" if not high_layers
                     else f"signal wires on {', '.join(high_layers)}"))
    return results, macros, channels, core


def check_memory_rows(design, targets, results, macros, core):
    """Memories of a two-row arrangement, their channels, and the pins around them."""
    middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    found, wrong = {}, []
    for macro in macros:
        entry = next((m for m in targets.memories if re.search(m.pattern, plain(macro))), None)
        place = design.d["components"][macro]["place"]
        if entry is None:
            wrong.append(f"{plain(macro)} is no memory of the floorplan")
            continue
        if place is None:
            wrong.append(f"{plain(macro)} unplaced")
            continue
        found[entry.label] = macro
        x, y = design.centre(macro)
        row, end = "north" if y > middle_y else "south", "east" if x > middle_x else "west"
        if (row, end) != (entry.row, entry.end):
            wrong.append(f"{entry.label} at the {row} {end}, not the {entry.row} {entry.end}")
        if place[2] not in entry.orientations:
            wrong.append(f"{entry.label} {place[2]}, not {' or '.join(entry.orientations)}")
            continue
        facing = "south" if entry.row == "north" else "north"
        side = pin_side(design, macro, entry.band_pins)
        if side != facing:
            wrong.append(f"{entry.label} has {entry.band_pins[0]} on its {side} side, away from the band")
    missing = [m.label for m in targets.memories if m.label not in found]
    if missing:
        wrong.append(f"no {', '.join(missing)}")
    for row in ("north", "south"):
        edges = {round(design.box(found[m.label])[1 if row == "north" else 3], 3)
                 for m in targets.memories if m.row == row and m.label in found}
        if len(edges) > 1:
            wrong.append(f"the {row} row's memories stand at different heights")
    names = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
    results.append(("macro rows", bool(macros) and not wrong,
                    f"{len(macros)} memories: "
                    + ", ".join(f"{m.label} {m.row} {m.end} {'/'.join(names[o] for o in m.orientations)}"
                                for m in targets.memories)
                    + ", each with port 1 of a lane or port 0 of the alignment facing the band"
                    + (f"; wrong: {'; '.join(wrong)}" if wrong else "")))

    # Every memory keeps a channel on each side: inside the core, and two channels from any
    # memory that it faces.
    depth = targets.channel_depth
    blocked = []
    for macro in macros:
        box = design.box(macro)
        for side in ("south", "north", "west", "east"):
            channel = channel_box(design, macro, side, depth)
            if channel[0] < core[0] - 0.01 or channel[1] < core[1] - 0.01 \
                    or channel[2] > core[2] + 0.01 or channel[3] > core[3] + 0.01:
                blocked.append(f"{plain(macro)} {side} channel leaves the core")
        for other in macros:
            if other <= macro:
                continue
            other_box = design.box(other)
            across = max(box[0], other_box[0]) < min(box[2], other_box[2])
            along = max(box[1], other_box[1]) < min(box[3], other_box[3])
            gap = max(other_box[1] - box[3], box[1] - other_box[3]) if across \
                else max(other_box[0] - box[2], box[0] - other_box[2]) if along else None
            if gap is not None and gap < 2 * depth - 0.01:
                blocked.append(f"{plain(macro)} and {plain(other)} {gap:.1f} um apart")
    channels = {macro: channel_box(design, macro, pin_side(design, macro, targets.channel_pins), depth)
                for macro in macros if design.d["components"][macro]["place"] is not None}
    results.append(("macro channels", bool(macros) and not blocked,
                    f"{depth:.0f} um on every side of {len(macros)} memories, inside the core and "
                    f"{2 * depth:.0f} um between memories that face each other"
                    + (f", {'; '.join(blocked)}" if blocked else "")))

    # Probe pins at the band middle, drive pins beside the alignment memory, and the south
    # pins in the central column between the memory columns.
    boxes = [design.box(m) for m in macros if design.d["components"][m]["place"] is not None]
    south_top = max((b[3] for b in boxes if (b[1] + b[3]) / 2 < middle_y), default=core[1])
    north_bottom = min((b[1] for b in boxes if (b[1] + b[3]) / 2 > middle_y), default=core[3])
    band_middle = (south_top + north_bottom) / 2
    column = (max((b[2] for b in boxes if (b[0] + b[2]) / 2 < middle_x), default=core[0]),
              min((b[0] for b in boxes if (b[0] + b[2]) / 2 > middle_x), default=core[2]))
    align = found.get("alignment memory")
    align_box = design.box(align) if align else None
    misplaced, checked, probes, apb = [], 0, [], []
    dx1, dy1, dx2, dy2 = design.d["die"]
    for name, pin in design.d["pins"].items():
        port = plain(name)
        side = next((s for pattern, s in targets.pin_sides if glob_match(pattern, port)), None)
        if side is None or pin["special"]:
            continue
        checked += 1
        if pin["place"] is None:
            misplaced.append(f"{port} unplaced")
            continue
        x, y = pin["place"]
        gaps = {"west": x - dx1, "east": dx2 - x, "south": y - dy1, "north": dy2 - y}
        actual = min(gaps, key=gaps.get)
        if actual != side:
            misplaced.append(f"{port} on {actual}")
        elif side == "west":
            probes.append(y)
            if not south_top <= y <= north_bottom:
                misplaced.append(f"{port} outside the band")
        elif side == "east":
            if align_box is None or not align_box[1] <= y <= align_box[3]:
                misplaced.append(f"{port} at y {y:.1f}, not beside the alignment memory")
        elif not column[0] <= x <= column[1]:
            misplaced.append(f"{port} at x {x:.1f} outside the central column")
        elif port.startswith("apb_"):
            apb.append(x)
    if probes and abs(sum(probes) / len(probes) - band_middle) > 0.05 * (north_bottom - south_top):
        misplaced.append(f"probe pins centred {sum(probes) / len(probes) - band_middle:.1f} um off the band middle")
    results.append(("pin sides", checked > 0 and not misplaced,
                    f"{checked} pins, probe pins about y {band_middle:.1f}, drive pins beside the alignment memory, "
                    f"south pins in the central column x {column[0]:.1f} to {column[1]:.1f}"
                    + (f", {len(misplaced)} wrong: {', '.join(misplaced[:5])}" if misplaced else "")))

    registers, count = flop_centre(design, targets.register_flops)
    if registers is None or not apb:
        results.append(("register file", False, f"no placed {targets.register_flops} flops" if registers is None
                        else "no APB pins in the central column"))
    else:
        mouth = (sum(apb) / len(apb), core[1])
        distance = math.hypot(registers[0] - mouth[0], registers[1] - mouth[1])
        results.append(("register file", distance <= targets.register_reach,
                        f"{count} {targets.register_flops} flops centred at ({registers[0]:.1f}, {registers[1]:.1f}), "
                        f"{distance:.1f} um from the APB pins at ({mouth[0]:.1f}, {mouth[1]:.1f}), "
                        f"target {targets.register_reach:.0f} um"))

    highest = int(targets.signal_layers[1][3:])
    high_layers = sorted(layer for layer in design.d["routed_layers"]
                         if layer.startswith("met") and int(layer[3:]) > highest)
    results.append(("signal wires", not high_layers,
                     f"no signal wire above {targets.signal_layers[1]}" if not high_layers
                     else f"signal wires on {', '.join(high_layers)}"))
    return results, macros, channels, core


def first_stage(design, flop):
    """True if the flop is a synchronizer stage fed from outside its group."""
    segments = plain(flop).split(".")[:-1]
    group = None
    for index, segment in enumerate(segments):
        if SYNC_PATTERN.search(segment):
            group = ".".join(segments[:index + 1])
    if group is None:
        return False
    component, _ = design.source(design.net_of.get((flop, "D")))
    return not (component and component != "PIN" and FLOP.search(design.master(component))
                and plain(component).startswith(group + "."))


def check_chains(design, targets):
    flops = [name for name, component in design.d["components"].items() if FLOP.search(component["master"])]
    # A falling-edge flop stays off the chains (the scan swap leaves it), because its scan
    # input at a chain's front would be a half-period path from scan_in in func mode.
    off_chain = [f for f in flops if "SCD" not in design.lef[design.master(f)]["pins"]
                 and "CLK_N" in design.lef[design.master(f)]["pins"]]
    unscanned = [f for f in flops if "SCD" not in design.lef[design.master(f)]["pins"] and f not in off_chain]
    domain = {flop: design.clock_of(flop) for flop in flops}
    chains, problems, seen = [], [], Counter()
    core_chains = targets.core_chains
    for index in range(core_chains + 1):
        expected = "core_clk" if index < core_chains else "apb_clk"
        port = next((name for name in design.d["pins"] if plain(name) == f"scan_in[{index}]"), None)
        if port is None:
            problems.append(f"no scan_in[{index}]")
            chains.append([])
            continue
        chain, net, ended = [], design.d["pins"][port]["net"], False
        while True:
            successors, ports = design.scan_successors(net)
            if len(successors) > 1:
                problems.append(f"chain {index} forks after {len(chain)} flops")
                break
            if not successors:
                ended = f"scan_out[{index}]" in ports
                if not ended:
                    problems.append(f"chain {index} ends after {len(chain)} flops without reaching scan_out[{index}]")
                break
            flop = successors[0]
            if seen[flop]:
                problems.append(f"chain {index} loops at {plain(flop)}")
                break
            seen[flop] += 1
            chain.append(flop)
            net = design.net_of.get((flop, "Q"))
            if net is None:
                problems.append(f"chain {index} stops at {plain(flop)} with Q open")
                break
        foreign = [f for f in chain if domain[f] != expected]
        if foreign:
            problems.append(f"chain {index} holds {len(foreign)} flops not on {expected}, first {plain(foreign[0])}")
        if chain and first_stage(design, chain[-1]):
            problems.append(f"chain {index} ends on synchronizer first stage {plain(chain[-1])}")
        chains.append(chain)
    missing = [f for f in flops if not seen[f] and f not in off_chain]
    lengths = [len(c) for c in chains]
    core_lengths = lengths[:core_chains]
    balanced = bool(core_lengths) and \
        max(core_lengths) - min(core_lengths) <= max(3, targets.chain_balance * max(core_lengths))
    ok = not problems and not missing and not unscanned and balanced
    detail = f"{len(chains)} chains, lengths {' '.join(map(str, lengths))}, {len(flops)} flops"
    if off_chain:
        detail += f", {len(off_chain)} falling-edge flop{'s' if len(off_chain) > 1 else ''} off the chains ({plain(off_chain[0])})"
    if unscanned:
        detail += f", {len(unscanned)} without scan pins"
    if missing:
        detail += f", {len(missing)} in no chain (first {plain(missing[0])})"
    if not balanced:
        detail += ", core chains unbalanced"
    if problems:
        detail += ", " + "; ".join(problems[:4])
    return [("scan chains", ok, detail)], domain


def check_reference(design, reference_path):
    """Outline, every pin's position and direction, and every memory's place and orientation
    against a reference DEF."""
    reference = read_def(reference_path)
    results = [("reference outline", design.d["die"] == reference["die"],
                f"die {design.d['die']} against {reference['die']} of {reference_path}")]
    pins = {name: pin for name, pin in design.d["pins"].items() if not pin["special"]}
    wanted = {name: pin for name, pin in reference["pins"].items() if not pin["special"]}
    moved = sorted(name for name in set(pins) | set(wanted)
                   if name not in pins or name not in wanted
                   or (pins[name]["place"], pins[name]["direction"]) != (wanted[name]["place"], wanted[name]["direction"]))
    results.append(("reference pins", bool(wanted) and not moved,
                    f"{len(wanted) - len([m for m in moved if m in wanted])} of {len(wanted)} pins at the reference's "
                    f"positions with its directions" + (f", differ: {', '.join(plain(m) for m in moved[:6])}" if moved else "")))
    def memories(components):
        return {plain(name): (c["master"], c["place"]) for name, c in components.items() if c["master"].startswith("sky130_sram")}
    ours, theirs = memories(design.d["components"]), memories(reference["components"])
    differ = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
    results.append(("reference memories", bool(theirs) and not differ,
                    f"{len(theirs) - len([d for d in differ if d in theirs])} of {len(theirs)} memories at the reference's "
                    f"places and orientations" + (f", differ: {', '.join(differ[:4])}" if differ else "")))
    return results


def allot(demands, candidates):
    """Largest allotment of cells to demands, each cell to one demand at most: demands[i] is a
    count and candidates[i] the cells that may serve it. Returns the cells given to each."""
    owner = {}
    given = [[] for _ in demands]

    def augment(index, seen):
        for cell in candidates[index]:
            if cell in seen:
                continue
            seen.add(cell)
            if cell not in owner or augment(owner[cell], seen):
                if cell in owner:
                    given[owner[cell]].remove(cell)
                owner[cell] = index
                given[index].append(cell)
                return True
        return False

    for index, count in enumerate(demands):
        for _ in range(count):
            if not augment(index, set()):
                break
    return given


def check_spare_table(design, domain, cells_of, centres, reach, targets):
    """Every spare plan entry printed with the cells within reach of its nets, each cell allotted
    to one entry at most, and every keep-list net named by an entry."""
    keep = []
    for line in open(targets.keep_list).read().splitlines():
        words = line.split("#", 1)[0].split()
        if words:
            keep.append(words[0])
    nets = {plain(net): net for net in design.d["nets"]}
    demands, candidates, rows, short = [], [], [], []
    for group, anchors, wanted, count, change in targets.spare_plan:
        points = []
        for anchor in anchors:
            net = nets.get(anchor)
            if net is None:
                continue
            driver, _ = design.driver.get(net, (None, None))
            for component in (driver, design.source(net)[0]):
                if component and component != "PIN":
                    points.append(design.centre(component))
        if not points:
            short.append(f"{group}: no driver of {', '.join(anchors)}")
        near = []
        for key, cells in cells_of.items():
            cx, cy = centres[key]
            if points and min(math.hypot(cx - ax, cy - ay) for ax, ay in points) <= reach:
                near += [cell for cell in cells if spare_count(design, domain, [cell], wanted)]
        demands.append(count)
        candidates.append(sorted(near))
        rows.append((group, anchors, wanted, count, change))
    given = allot(demands, candidates)
    print(f"spare table: cells within {reach:.0f} um of each entry's nets against what the change used there")
    print(f"  {'entry':22s} {'change':6s} {'cell':9s} {'used':>4s} {'within':>6s} {'allotted':>8s}  nets")
    margins = []
    for (group, anchors, wanted, count, change), near, got in zip(rows, candidates, given):
        margins.append((len(near) - count, group, wanted))
        print(f"  {group:22s} {change:6s} {wanted:9s} {count:4d} {len(near):6d} {len(got):8d}  {', '.join(anchors[:3])}"
              + (" ..." if len(anchors) > 3 else ""))
        if len(got) < count:
            short.append(f"{group}: {len(got)} {wanted} allotted within {reach:.0f} um, {count} needed")
    named = {anchor for _, anchors, _, _, _ in rows for anchor in anchors}
    unnamed = [net for net in keep if net not in named]
    least = min(margins)
    results = [("spare table", not short and not unnamed,
                f"{len(rows)} entries on {len(keep)} keep-list nets, {sum(demands)} cells allotted once each, "
                f"least margin {least[0]} ({least[1]}, {least[2]})"
                + (f"; short: {'; '.join(short)}" if short else "")
                + (f"; keep-list nets in no entry: {', '.join(unnamed)}" if unnamed else ""))]
    return results


def check_spares(design, cell_area, macros, channels, core, domain, targets):
    results = []
    clusters = defaultdict(list)
    for name in design.d["components"]:
        match = SPARE.match(plain(name))
        if match:
            clusters[(match.group(1), match.group(2))].append(name)
    if not clusters:
        return [("spare cells", False, "no spare_<x>_<y>_<cell> cells in the DEF")]

    wrong = []
    spare_area = 0.0
    centres = {}
    cells_of = {}
    kinds = Counter()
    for key, cells in clusters.items():
        contents = Counter()
        for cell in cells:
            master = design.master(cell)
            base = re.sub(r"^.*__|_\d+$", "", master)
            if FLOP.search(master):
                base = "flop"
            lef = design.lef[master]
            spare_area += lef["width"] * lef["height"]
            contents[base] += 1
        kind = next((name for name, wanted in targets.spare_kinds.items() if contents == wanted), None)
        if kind is None:
            wrong.append("spare_%s_%s" % key)
        kinds[kind] += 1
        points = [design.centre(cell) for cell in cells]
        centres[key] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        cells_of[key] = cells
    results.append(("spare contents", not wrong,
                    f"{len(clusters)} clusters: " + ", ".join(f"{kinds[kind]} {kind}" for kind in targets.spare_kinds)
                    + (f", {len(wrong)} of no kind: {', '.join(wrong[:4])}" if wrong else "")))

    share = spare_area / cell_area
    results.append(("spare area", abs(share - targets.spare_share) <= targets.spare_share_tolerance,
                    f"{spare_area:.0f} um2, {100 * share:.2f}% of {cell_area:.0f} um2 synthesized cell area, "
                    f"target {100 * targets.spare_share:.1f}% +- {100 * targets.spare_share_tolerance:.1f}%"))

    # Memories and the 5 um around them hold no rows, so only placement sites are measured.
    points = np.array(list(centres.values()))
    half_row = design.row_height() / 2
    worst, worst_site = 0.0, None
    for x, y, count, step in design.d["rows"]:
        xs = x + step * (np.arange(count) + 0.5)
        ys = np.full(count, y + half_row)
        distance = np.sqrt((xs[:, None] - points[None, :, 0]) ** 2 + (ys[:, None] - points[None, :, 1]) ** 2).min(axis=1)
        index = int(distance.argmax())
        if distance[index] > worst:
            worst, worst_site = float(distance[index]), (float(xs[index]), float(ys[index]))
    reach = targets.spare_reach
    results.append(("spare reach", worst <= reach,
                    f"every site within {worst:.1f} um of a cluster (worst at {worst_site[0]:.0f}, {worst_site[1]:.0f}), "
                    f"target {reach:.0f} um"))

    empty = [plain(m) for m, box in channels.items() if not any(inside(c, box) for c in centres.values())]
    results.append(("spare channels", not empty,
                    f"{len(channels) - len(empty)} of {len(channels)} macro channels hold a cluster"
                    + (f", empty: {', '.join(empty)}" if empty else "")))

    if targets.keep_list:
        return results + check_spare_table(design, domain, cells_of, centres, reach, targets)

    # Anchors are the cells that drive the tapped nets, and for ports also the port buffers,
    # or the centre of a unit's flops.
    nets = {plain(net): net for net in design.d["nets"]}
    short = []
    lines = []
    for group, anchors, wanted, count in targets.spare_plan:
        anchor_points = []
        if isinstance(anchors, Each):
            members = [name for name, component in design.d["components"].items()
                       if component["place"] is not None and glob_match(anchors.pattern, plain(name))]
            if not members:
                short.append(f"{group}: no cell matches {anchors.pattern}")
                continue
            fewest = None
            for member in members:
                mx, my = design.centre(member)
                found = sum(spare_count(design, domain, cells, wanted) for key, cells in cells_of.items()
                            if math.hypot(centres[key][0] - mx, centres[key][1] - my) <= reach)
                fewest = found if fewest is None else min(fewest, found)
            lines.append(f"{group} {wanted} {fewest}/{count} at each of {len(members)}")
            if fewest < count:
                short.append(f"{group}: {fewest} {wanted} within {reach:.0f} um of one of them, {count} needed")
            continue
        if isinstance(anchors, Flops):
            centre, _ = flop_centre(design, anchors.pattern)
            if centre is None:
                short.append(f"{group}: no flop matches {anchors.pattern}")
                continue
            anchor_points.append(centre)
        else:
            for anchor in anchors:
                net = nets.get(anchor)
                if net is None:
                    continue
                driver, _ = design.driver.get(net, (None, None))
                for component in (driver, design.source(net)[0]):
                    if component and component != "PIN":
                        anchor_points.append(design.centre(component))
            if not anchor_points:
                short.append(f"{group}: no driver of {', '.join(anchors)}")
                continue
        found = 0
        for key, cells in cells_of.items():
            cx, cy = centres[key]
            if min(math.hypot(cx - ax, cy - ay) for ax, ay in anchor_points) > reach:
                continue
            found += spare_count(design, domain, cells, wanted)
        lines.append(f"{group} {wanted} {found}/{count}")
        if found < count:
            short.append(f"{group}: {found} {wanted} within {reach:.0f} um, {count} needed")
    results.append(("spare plan", not short,
                    f"{targets.spare_plan_title}: " + ", ".join(lines)
                    + (f"; short: {'; '.join(short)}" if short else "")))
    return results


def main():
    parser = argparse.ArgumentParser(description="Floorplan, scan and spare checks of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF written by the flow")
    parser.add_argument("--config", help="flow settings (default: those of the target set, flow/config.mk, "
                        "flow/compact/config.mk, fast/config.mk, lp/config.mk, twolane/config.mk, merged/config.mk or revd/config.mk)")
    parser.add_argument("--netlist", nargs="*", help="synthesized netlist (default: SYNTH_NETLIST_FILES)")
    parser.add_argument("--lef", nargs="*", default=[], help="further LEF files")
    parser.add_argument("--reference", help="placed DEF whose outline, pins and memories this one must equal "
                        "(default: that of the target set, for revd build/flow/cfb_placed.def)")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="base",
                        help="target set: base (the released layout), compact (the derivative), fast (the speed grade), "
                        "lp (the low-power revision), twolane (the two-lane derivative), merged (the merged-memory derivative) "
                        "or revd (revision D)")
    arguments = parser.parse_args()
    targets = OUTLINES[arguments.outline]
    config_path = arguments.config or targets.config
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    print(f"outline {targets.name}: targets of {targets.title}, settings {config_path}, DEF {arguments.def_file}")

    results = []
    try:
        config = read_config(config_path, flow_home)
        results += check_config(config, targets)
        platform_dir = os.path.join(flow_home, "platforms", config.get("PLATFORM", ""))
        lef_files = (config.get("TECH_LEF") or "").split() + (config.get("SC_LEF") or "").split()
        if not lef_files:
            lef_dir = os.path.join(platform_dir, "lef")
            lef_files = [os.path.join(lef_dir, f) for f in sorted(os.listdir(lef_dir)) if f.endswith("_merged.lef")]
        lef_files += config.get("ADDITIONAL_LEFS", "").split() + arguments.lef
        lef = read_lef(lef_files)
        netlist = arguments.netlist or config.get("SYNTH_NETLIST_FILES", "").split()
        if not netlist:
            raise CheckError("no synthesized netlist given or set in the config")
        cell_area = netlist_area(netlist, lef)
        design = Design(read_def(arguments.def_file), lef)
        missing = sorted({c["master"] for c in design.d["components"].values() if c["master"] not in lef})
        if missing:
            raise CheckError(f"masters not in the LEF files: {', '.join(missing[:5])}")
        floorplan, macros, channels, core = check_floorplan(design, cell_area, targets)
        results += floorplan
        chains, domain = check_chains(design, targets)
        results += chains
        results += check_spares(design, cell_area, macros, channels, core, domain, targets)
        reference = arguments.reference or targets.reference
        if reference:
            results += check_reference(design, reference)
    except (CheckError, OSError, KeyError, ValueError) as error:
        results.append(("input", False, str(error)))

    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:18s} {detail}")
    failed = [name for name, ok, _ in results if not ok]
    print(f"floorplan check: {'FAIL (' + ', '.join(failed) + ')' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
