#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Floorplan, keep-out, pin and scan targets of crowberry_acc
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

ASPECT          = (1.47, 1.53)     # core width over height
UTILIZATION_PCT = (40.0, 56.0)     # cells and macros over the core
SOUTH_CHANNEL   = (100.0, 120.0)   # um
NORTH_CHANNEL   = (160.0, 180.0)
MIDDLE_CHANNEL  = 500.0            # least height of channel A
WEST_MARGIN     = (225.0, 240.0)
BANK_GAP        = (60.0, 80.0)
SLIVER          = 14.0             # a margin beside a macro is 0 or at least this
FACE_GRID       = 6.9
FACE_PHASE      = 0.8

TRACK_ORIGIN    = 0.46
RESERVED_PITCH  = 3.68
RESERVED_WIDTH  = 0.30
FACE_REACH      = 3.0
PIN_CLEARANCE   = 0.40             # a pin this close to a track opens it too
STRAP_WIDTH_MAX = 2.7

SCAN_CHAINS     = 9                # 0 to 7 on clk, 8 on aclk
BUFFER          = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")

SLOTS = [
    ("stage1_bank0", r"u_ring[./]u_stage1_bank0[./]u_sram",          "south", 0, "R0"),
    ("stage1_bank1", r"u_ring[./]u_stage1_bank1[./]u_sram",          "south", 1, "R0"),
    ("stage1_bank2", r"u_ring[./]u_stage1_bank2[./]u_sram",          "south", 2, "R0"),
    ("table_b",      r"u_control[./]u_stats[./]u_table_b[./]u_sram", "south", 3, "R0"),
    ("stage2_bank0", r"u_ring[./]u_stage2_bank0[./]u_sram",          "north", 0, "MX"),
    ("stage2_bank1", r"u_ring[./]u_stage2_bank1[./]u_sram",          "north", 1, "MX"),
    ("stage2_bank2", r"u_ring[./]u_stage2_bank2[./]u_sram",          "north", 2, "MX"),
    ("table_a",      r"u_control[./]u_stats[./]u_table_a[./]u_sram", "north", 3, "MX"),
]

PIN_SIDES = [
    (r"clk", "south", "met3"),
    (r"aclk", "north", "met3"),
    (r"pix_.*", "west", "met3"),
    (r"flag_.*", "east", "met3"),
    (r"s_axi_.*|aresetn", "north", "met2"),
    (r"rst_n|scan_.*", "south", "met2"),
]

ROUTING = {"signal": ("met1", "met4"), "clock": ("met3", "met4")}

# ----------------------------------------------------------------------
# Database dump
# ----------------------------------------------------------------------

DUMP_TCL = r"""
set design $::env(CHECK_DESIGN)
if { [file extension $design] == ".odb" } {
  read_db $design
} else {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_def $design
  source $::env(CHECK_ROUTING_TCL)
}
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }

set out   [open $::env(CHECK_DUMP) w]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc box_text { box } {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
proc layer_name { level } {
  set layer [[[ord::get_db] getTech] findRoutingLayer $level]
  if { $layer == "NULL" } { return none }
  return [$layer getName]
}

puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"
puts $out "routing signal [layer_name [$block getMinRoutingLayer]] [layer_name [$block getMaxRoutingLayer]]"
puts $out "routing clock [layer_name [$block getMinLayerForClock]] [layer_name [$block getMaxLayerForClock]]"
set row [lindex [$block getRows] 0]
puts $out "site [[$row getSite] getWidth]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst [$inst getName] [$master getName] [$master getType] [box_text [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus]"
  if { [$master getType] != "BLOCK" } { continue }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out "mpin [$inst getName] [$mterm getName] [[$box getTechLayer] getName] [box_text [$iterm getBBox]]"
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "bterm [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [box_text $box]"
    }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    puts $out "bterm [$bterm getName] [$bterm getSigType] none 0 0 0 0"
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $out "obs [[$box getTechLayer] getName] [box_text $box]"
}
foreach blockage [$block getBlockages] {
  puts $out "blockage [box_text [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } { continue }
      puts $out "swire [$net getName] [[$wire getTechLayer] getName] [box_text $wire]"
    }
  }
}

foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } { continue }
  set flop 0
  foreach arc_set [$lib_cell timing_arc_sets] {
    if { [$arc_set role] == "Reg Clk to Q" } { set flop 1 }
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } { incr signal_pins }
  }
  puts $out "master $name $flop $signal_pins"
}

# Scan flops, traced through buffers to the next scan data pin
proc net_name { net } {
  if { $net == "NULL" } { return - }
  return [$net getName]
}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if { $scd == "NULL" } { continue }
  set clock [$inst findITerm CLK]
  set q [$inst findITerm Q]
  puts $out "scanflop [$inst getName] [net_name [$scd getNet]] [net_name [$q getNet]] [net_name [$clock getNet]]"
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set ports {}
  foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
  if { $driver == "NULL" } {
    set source -
  } else {
    set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  puts $out "net [$net getName] $source [llength $loads] [join $loads " "] | [join $ports " "]"
}
close $out
"""


def platform_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms", "sky130hd", "lef")
    return [os.path.join(platform, "sky130_fd_sc_hd.tlef"),
            os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
            os.path.join(ROOT, "build", "platform", f"{SRAM}.lef")]


def platform_libs():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return [os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                         "sky130_fd_sc_hd__tt_025C_1v80.lib")]


def dump(design, lefs, timeout):
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "dump.tcl")
        output = os.path.join(work, "dump.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ,
                   CHECK_DESIGN=os.path.abspath(design),
                   CHECK_LEFS=" ".join(lefs),
                   CHECK_LIBS=" ".join(platform_libs()),
                   CHECK_ROUTING_TCL=os.path.join(ROOT, "flow", "rules", "routing_layers.tcl"),
                   CHECK_DUMP=output)
        for path in [design] + lefs + platform_libs():
            if not os.path.isfile(path):
                raise RuntimeError(f"missing input {path}")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=env, capture_output=True, text=True, timeout=timeout)
        if result.returncode != 0 or not os.path.isfile(output):
            tail = "\n".join((result.stdout + result.stderr).splitlines()[-15:])
            raise RuntimeError(f"openroad could not read {design}:\n{tail}")
        with open(output) as handle:
            return handle.read().splitlines()


# ----------------------------------------------------------------------
# Parsed design
# ----------------------------------------------------------------------

class Design:
    def __init__(self, lines):
        self.insts = {}
        self.mpins = defaultdict(list)
        self.bterms = defaultdict(list)
        self.obstructions = []
        self.blockages = []
        self.swires = []
        self.masters = {}
        self.routing = {}
        self.scan_flops = []
        self.nets = {}
        for number, line in enumerate(lines, 1):
            try:
                self.parse(line)
            except (ValueError, IndexError) as error:
                raise RuntimeError(f"unparsed dump line {number}: {line[:120]} ({error})")
        for key in ("dbu", "die", "core", "site"):
            if not hasattr(self, key):
                raise RuntimeError(f"the dump has no {key}")

    def parse(self, line):
        fields = line.split()
        kind = fields[0]
        if kind == "dbu":
            self.dbu = int(fields[1])
        elif kind in ("die", "core"):
            setattr(self, kind, self.box(fields[1:5]))
        elif kind == "site":
            self.site = int(fields[1]) / self.dbu
        elif kind == "routing":
            self.routing[fields[1]] = (fields[2], fields[3])
        elif kind == "inst":
            name, master, mtype = fields[1:4]
            self.insts[name] = dict(master=master, type=mtype, box=self.box(fields[4:8]),
                                    orient=fields[8], status=fields[9])
        elif kind == "mpin":
            self.mpins[fields[1]].append((fields[2], fields[3], self.box(fields[4:8])))
        elif kind == "bterm":
            self.bterms[fields[1]].append((fields[2], fields[3], self.box(fields[4:8])))
        elif kind == "obs":
            self.obstructions.append((fields[1], self.box(fields[2:6])))
        elif kind == "blockage":
            self.blockages.append((self.box(fields[1:5]), fields[5] == "1", float(fields[6])))
        elif kind == "swire":
            self.swires.append((fields[1], fields[2], self.box(fields[3:7])))
        elif kind == "master":
            self.masters[fields[1]] = (fields[2] == "1", int(fields[3]))
        elif kind == "scanflop":
            self.scan_flops.append(tuple(fields[1:5]))
        elif kind == "net":
            split = fields.index("|")
            count = int(fields[3])
            self.nets[fields[1]] = dict(driver=fields[2], loads=fields[4:4 + count],
                                        ports=fields[split + 1:])
            if 4 + count != split:
                raise ValueError("load count")
        else:
            raise ValueError(f"unknown record {kind}")

    def box(self, values):
        return tuple(int(value) / self.dbu for value in values)


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, measured, target=""):
        word = "PASS" if ok else "FAIL"
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{word}  {name:<34} {measured}" + (f"   [{target}]" if target else ""))

    def note(self, name, text):
        print(f"N/A   {name:<34} {text}")


def within(value, limits):
    return limits[0] <= value <= limits[1]


def overlaps(lo, hi, other_lo, other_hi):
    return hi > other_lo + 1e-9 and lo < other_hi - 1e-9


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_outline(design, report):
    cx1, cy1, cx2, cy2 = design.core
    width, height = cx2 - cx1, cy2 - cy1
    report.item("outline aspect", within(width / height, ASPECT),
                f"core {width:.2f} x {height:.2f} um, {width / height:.3f}",
                f"{ASPECT[0]} to {ASPECT[1]}")

    skip = re.compile(r"tapvpwrvgnd|__fill_|__decap_|__fakediode")
    cells = sum((b[2] - b[0]) * (b[3] - b[1]) for name, inst in design.insts.items()
                for b in [inst["box"]]
                if inst["type"] == "CORE" and not skip.search(inst["master"]))
    macros = sum((b[2] - b[0]) * (b[3] - b[1]) for inst in design.insts.values()
                 for b in [inst["box"]] if inst["type"] == "BLOCK")
    utilization = 100.0 * (cells + macros) / (width * height)
    report.item("utilization", within(utilization, UTILIZATION_PCT),
                f"{utilization:.1f}% (cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2)",
                f"{UTILIZATION_PCT[0]} to {UTILIZATION_PCT[1]}%")


def reserved_centres(lo, hi):
    first = math.ceil((lo - TRACK_ORIGIN) / RESERVED_PITCH)
    centre = TRACK_ORIGIN + first * RESERVED_PITCH
    while centre <= hi:
        yield round(centre, 3)
        centre += RESERVED_PITCH


def on_reserved(x_lo, x_hi, clearance=0.0):
    half = RESERVED_WIDTH / 2.0 + clearance
    k = math.floor((x_lo - TRACK_ORIGIN - half) / RESERVED_PITCH)
    for index in (k, k + 1, k + 2):
        centre = TRACK_ORIGIN + index * RESERVED_PITCH
        if overlaps(x_lo, x_hi, centre - half, centre + half):
            return True
    return False


def met4_signal_pins(design, name):
    return [(pin, box) for pin, layer, box in design.mpins[name] if layer == "met4"]


def check_macros(design, report):
    srams = {name: inst for name, inst in design.insts.items() if inst["master"] == SRAM}
    report.item("macro count", len(srams) == 8, f"{len(srams)} of {SRAM}", "8")
    slots = {}
    for slot, pattern, row, column, orient in SLOTS:
        found = [name for name in srams if re.fullmatch(pattern, plain(name))]
        if len(found) != 1:
            report.item(f"macro {slot}", False, f"{len(found)} instances match {pattern}", "1")
            continue
        slots[slot] = (found[0], row, column, orient)
    if len(slots) != len(SLOTS):
        return

    cx1, cy1, cx2, cy2 = design.core
    for slot, (name, row, column, orient) in slots.items():
        inst = srams[name]
        report.item(f"macro {slot} orientation", inst["orient"] == orient,
                    f"{inst['orient']} ({plain(name)})", orient)
        report.item(f"macro {slot} fixed", inst["status"] in ("FIRM", "LOCKED", "FIXED"),
                    inst["status"], "FIRM, LOCKED or FIXED")

        # read data toward channel A, write data away from it
        x1, y1, x2, y2 = inst["box"]
        toward, away = (y2, y1) if row == "south" else (y1, y2)
        faces = {"dout1": set(), "din0": set()}
        for pin, layer, box in design.mpins[name]:
            port = pin.split("[")[0]
            if port in faces:
                faces[port].add("A" if toward in (box[1], box[3]) else
                                "out" if away in (box[1], box[3]) else "side")
        report.item(f"macro {slot} faces",
                    faces["dout1"] == {"A"} and faces["din0"] == {"out"},
                    f"read {'/'.join(sorted(faces['dout1']))}, write {'/'.join(sorted(faces['din0']))}",
                    "read A, write out")

        top = y2 - FACE_PHASE
        phase = top - FACE_GRID * round(top / FACE_GRID)
        report.item(f"macro {slot} face grid", abs(phase) < 0.003,
                    f"top {y2:.3f} um, {phase:+.3f} off the grid", f"{FACE_PHASE} + k {FACE_GRID} um")

        pins = met4_signal_pins(design, name)
        placed = sum(on_reserved(box[0], box[2], PIN_CLEARANCE) for pin, box in pins)
        fewest = min(sum(on_reserved(box[0] + step * design.site, box[2] + step * design.site,
                                     PIN_CLEARANCE)
                         for pin, box in pins)
                     for step in range(int(round(RESERVED_PITCH / design.site))))
        report.item(f"macro {slot} reserved-track pins", placed == fewest,
                    f"{placed} of {len(pins)} met4 pins", f"fewest over the offsets, {fewest}")

    # rows, order and channels
    def boxes(row):
        chosen = sorted((value for value in slots.values() if value[1] == row), key=lambda v: v[2])
        return [srams[value[0]]["box"] for value in chosen]

    south, north = boxes("south"), boxes("north")
    report.item("south row aligned", len({b[1] for b in south}) == 1,
                f"bottom edges {sorted({round(b[1], 3) for b in south})}", "one")
    report.item("north row aligned", len({b[1] for b in north}) == 1,
                f"bottom edges {sorted({round(b[1], 3) for b in north})}", "one")
    for row, row_boxes in (("south", south), ("north", north)):
        order = all(row_boxes[i][2] <= row_boxes[i + 1][0] for i in range(3))
        report.item(f"{row} row order", order, "banks 0 to 2 then table, west to east"
                    if order else "out of order", "west to east")
        for i in range(3):
            gap = row_boxes[i + 1][0] - row_boxes[i][2]
            report.item(f"{row} gap {i}-{i + 1}", within(gap, BANK_GAP), f"{gap:.2f} um",
                        f"{BANK_GAP[0]} to {BANK_GAP[1]} um")
    for column in range(4):
        lo = max(south[column][0], north[column][0])
        hi = min(south[column][2], north[column][2])
        share = (hi - lo) / (south[column][2] - south[column][0])
        report.item(f"column {column} stacked", share > 0.99, f"{100 * share:.1f}% overlap", "above")

    channels = [
        ("channel S", min(b[1] for b in south) - cy1, SOUTH_CHANNEL),
        ("channel B", cy2 - max(b[3] for b in north), NORTH_CHANNEL),
        ("west margin", min(b[0] for b in south + north) - cx1, WEST_MARGIN),
    ]
    for name, value, limits in channels:
        report.item(name, within(value, limits), f"{value:.2f} um", f"{limits[0]} to {limits[1]} um")
    middle = min(b[1] for b in north) - max(b[3] for b in south)
    report.item("channel A", middle >= MIDDLE_CHANNEL, f"{middle:.2f} um", f">= {MIDDLE_CHANNEL} um")
    east = cx2 - max(b[2] for b in south + north)
    report.item("east margin", east < 0.01 or east >= SLIVER, f"{east:.2f} um", f"0 or >= {SLIVER} um")

    # soft blockages over the gaps
    for row, row_boxes in (("south", south), ("north", north)):
        for i in range(3):
            gap = (row_boxes[i][2], row_boxes[i][1], row_boxes[i + 1][0], row_boxes[i][3])
            covered = any(soft and b[0] <= gap[0] + 0.01 and b[2] >= gap[2] - 0.01
                          and b[1] <= gap[1] + 0.01 and b[3] >= gap[3] - 0.01
                          for b, soft, density in design.blockages)
            report.item(f"{row} gap {i}-{i + 1} soft blockage", covered,
                        "covered" if covered else "open", "soft blockage over the gap")


def check_reserved_tracks(design, report):
    dx1, dy1, dx2, dy2 = design.die
    half = RESERVED_WIDTH / 2.0
    macros = [(name, inst["box"]) for name, inst in design.insts.items() if inst["type"] == "BLOCK"]
    keepouts = defaultdict(list)
    stray = 0
    for layer, box in design.obstructions:
        if layer != "met4":
            continue
        centre = round((box[0] + box[2]) / 2.0, 3)
        if abs(box[2] - box[0] - RESERVED_WIDTH) > 0.002:
            stray += 1
            continue
        keepouts[centre].append((box[1], box[3]))

    tracks = 0
    wrong = []
    interrupted = 0.0
    for centre in reserved_centres(dx1 + half, dx2 - half):
        tracks += 1
        gaps = []
        for name, box in macros:
            if not overlaps(box[0], box[2], centre - half, centre + half):
                continue
            lo, hi = box[1], box[3]
            for pin, pin_box in met4_signal_pins(design, name):
                if overlaps(pin_box[0], pin_box[2], centre - half - PIN_CLEARANCE,
                            centre + half + PIN_CLEARANCE):
                    if abs(pin_box[1] - box[1]) < 1e-6:
                        lo = box[1] - FACE_REACH
                    if abs(pin_box[3] - box[3]) < 1e-6:
                        hi = box[3] + FACE_REACH
            gaps.append((lo, hi))
            interrupted += hi - lo
        expected = []
        y = dy1
        for lo, hi in sorted(gaps):
            if lo > y:
                expected.append((y, lo))
            y = max(y, hi)
        if y < dy2:
            expected.append((y, dy2))
        found = merge(keepouts.get(round(centre, 3), []))
        if [tuple(round(v, 3) for v in span) for span in found] != \
                [tuple(round(v, 3) for v in span) for span in expected]:
            wrong.append(centre)
    report.item("reserved met4 tracks", tracks > 0 and not wrong and stray == 0,
                f"{tracks} tracks, {len(wrong)} with wrong keep-outs, {stray} other met4 obstructions"
                + (f", first at x = {wrong[0]:.2f} um" if wrong else ""),
                "keep-out on every track except over macros")
    report.item("reserved track interrupted by macros", tracks > 0,
                f"{interrupted:.1f} um", "reported")

    # supply straps between the reserved tracks
    straps = [(net, box) for net, layer, box in design.swires
              if layer == "met4" and box[3] - box[1] > box[2] - box[0]]
    clashes = sum(1 for net, box in straps if on_reserved(box[0], box[2])
                  and not any(overlaps(box[0], box[2], m[0], m[2]) and overlaps(box[1], box[3], m[1], m[3])
                              for name, m in macros))
    widest = max((box[2] - box[0] for net, box in straps), default=0.0)
    centres = sorted({round((box[0] + box[2]) / 2.0, 3) for net, box in straps})
    residues = {round((c - TRACK_ORIGIN) % RESERVED_PITCH, 3) for c in centres}
    report.item("met4 straps", bool(straps) and clashes == 0 and widest <= STRAP_WIDTH_MAX
                and len(residues) == 1,
                f"{len(centres)} straps, {clashes} on reserved tracks, widest {widest:.2f} um, "
                f"centres {sorted(residues)} past a reserved track",
                f"<= {STRAP_WIDTH_MAX} um, between reserved tracks, pitch k x {RESERVED_PITCH}")


def merge(spans):
    merged = []
    for lo, hi in sorted(spans):
        if merged and lo <= merged[-1][1] + 1e-6:
            merged[-1] = (merged[-1][0], max(merged[-1][1], hi))
        else:
            merged.append((lo, hi))
    return merged


def check_padding(design, report):
    logic = [inst for inst in design.insts.values() if inst["type"] == "CORE"]
    placed = sum(inst["status"] != "NONE" for inst in logic)
    if placed < 0.9 * len(logic):
        report.note("placement padding", f"{placed} of {len(logic)} cells placed, not judged yet")
        return
    # Global placement leaves cells off the sites, and padding is only
    # judged once they are legalized.
    core_x = design.core[0]
    off_site = sum(1 for inst in logic
                   if abs((inst["box"][0] - core_x) / design.site
                          - round((inst["box"][0] - core_x) / design.site)) > 1e-3)
    if off_site:
        report.note("placement padding", f"{off_site} of {len(logic)} cells off the site grid, "
                    "not legalized yet")
        return
    cells = [(name, inst) for name, inst in design.insts.items()
             if inst["type"].startswith("CORE") and inst["status"] != "NONE"]
    rows = defaultdict(list)
    for name, inst in cells:
        if inst["type"] == "CORE_SPACER":
            continue
        rows[round(inst["box"][1], 3)].append((inst["box"][0], inst["box"][2], inst["master"]))

    def padded(master):
        flop, signal_pins = design.masters.get(master, (False, 0))
        return flop or signal_pins >= 5 or master.endswith("__conb_1")

    missing = sorted({inst["master"] for name, inst in cells
                      if inst["type"] == "CORE" and inst["master"] not in design.masters})
    violations = 0
    checked = 0
    for row in rows.values():
        row.sort()
        for left, right in zip(row, row[1:]):
            if padded(left[2]) or padded(right[2]):
                checked += 1
                if right[0] - left[1] < design.site - 1e-6:
                    violations += 1
    report.item("placement padding", violations == 0 and not missing,
                f"{violations} of {checked} neighbours of padded cells closer than one site"
                + (f", no Liberty for {' '.join(missing)}" if missing else ""),
                "one free site beside flops and five-pin cells")


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def check_pins(design, report):
    dx1, dy1, dx2, dy2 = design.die
    wrong = []
    unplaced = []
    on_met4 = []
    counted = 0
    for name, boxes in design.bterms.items():
        sig = boxes[0][0]
        if sig in ("POWER", "GROUND"):
            continue
        counted += 1
        rule = next((rule for rule in PIN_SIDES if re.fullmatch(rule[0], name.split("[")[0])), None)
        for _, layer, box in boxes:
            if layer == "none":
                unplaced.append(name)
                continue
            if layer == "met4":
                on_met4.append(name)
            side = ("west" if abs(box[0] - dx1) < 1e-6 else "east" if abs(box[2] - dx2) < 1e-6
                    else "south" if abs(box[1] - dy1) < 1e-6 else "north" if abs(box[3] - dy2) < 1e-6
                    else "inside")
            if rule is None or side != rule[1] or layer != rule[2]:
                wrong.append(f"{name} {side} {layer}")
    report.item("pins placed", counted > 0 and not unplaced,
                f"{counted - len(set(unplaced))} of {counted}", "all")
    report.item("pin sides and layers", not wrong,
                f"{len(wrong)} off" + (f", e.g. {wrong[0]}" if wrong else ""),
                "pix west, flag east, AXI north, clock reset scan south, met3 or met2")
    report.item("no pin on met4", not on_met4, f"{len(on_met4)} on met4", "none")

    buses = defaultdict(list)
    for name, boxes in design.bterms.items():
        bit = bit_of(name)
        if bit is None or boxes[0][1] == "none":
            continue
        box = boxes[0][2]
        buses[name.split("[")[0]].append((bit, (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))
    disordered = []
    for bus, bits in buses.items():
        bits.sort()
        along = [x for _, x, _ in bits] if abs(bits[0][2] - bits[-1][2]) < 1e-6 else \
            [y for _, _, y in bits]
        if any(b <= a for a, b in zip(along, along[1:])):
            disordered.append(bus)
    report.item("pins in bit order", not disordered,
                f"{len(buses) - len(disordered)} of {len(buses)} buses"
                + (f", off: {' '.join(sorted(disordered))}" if disordered else ""),
                "rising along the edge")

    for net in ("VDD", "VSS"):
        boxes = design.bterms.get(net, [])
        layers = {layer for _, layer, _ in boxes}
        ends = {"west" if abs(box[0] - dx1) < 1e-6 else "east" if abs(box[2] - dx2) < 1e-6 else "inside"
                for _, _, box in boxes}
        longest = max((box[2] - box[0] for _, _, box in boxes), default=0.0)
        report.item(f"{net} pins", layers == {"met5"} and ends == {"west", "east"} and longest < 10.0,
                    f"{len(boxes)} on {'/'.join(sorted(layers)) or 'nothing'}, "
                    f"{'/'.join(sorted(ends)) or 'no'} ends, longest {longest:.1f} um",
                    "met5 strap ends, west and east")


def check_routing(design, report, source):
    for kind, (low, high) in ROUTING.items():
        found = design.routing.get(kind)
        report.item(f"{kind} routing layers", found == (low, high),
                    f"{found[0]}-{found[1]} ({source})" if found else "not set", f"{low}-{high}")


def check_scan(design, report):
    if not design.scan_flops:
        report.note("scan chains", "no scan flip-flops yet")
        return
    unstitched = sum(1 for inst, scd, q, clock in design.scan_flops if scd == q)
    if unstitched == len(design.scan_flops):
        report.note("scan chains", f"{len(design.scan_flops)} scan flops, none stitched yet")
        return

    flop_by_scd = defaultdict(list)
    for inst, scd, q, clock in design.scan_flops:
        flop_by_scd[scd].append((inst, q, clock))
    driven = {info["driver"]: net for net, info in design.nets.items()}
    loaded = {load: net for net, info in design.nets.items() for load in info["loads"]}

    def forward(net, seen):
        # loads of a net, through buffers
        found = []
        for load in design.nets.get(net, {}).get("loads", []):
            inst = load.rsplit("/", 1)[0]
            master = design.insts.get(inst, {}).get("master", "")
            out = driven.get(f"{inst}/X")
            if BUFFER.search(master) and out and out not in seen:
                seen.add(out)
                found.extend(forward(out, seen))
            else:
                found.append((net, load))
        return found or [(net, None)]

    def clock_root(net, depth=0):
        info = design.nets.get(net)
        if info is None or depth > 40:
            return "?"
        if info["ports"]:
            return info["ports"][0]
        if info["driver"] == "-":
            return "?"
        inst = info["driver"].rsplit("/", 1)[0]
        for pin in ("A", "CLK"):
            if f"{inst}/{pin}" in loaded:
                return clock_root(loaded[f"{inst}/{pin}"], depth + 1)
        return "?"

    chains = []
    for bit in range(SCAN_CHAINS):
        port = f"scan_in[{bit}]"
        net = next((n for n, info in design.nets.items() if port in info["ports"]), None)
        length, clocks, end, seen = 0, set(), None, set()
        while net is not None and length <= len(design.scan_flops):
            step = None
            for load_net, load in forward(net, seen):
                for inst, q, clock in flop_by_scd.get(load_net, []):
                    if load == f"{inst}/SCD":
                        step = (inst, q, clock)
            ports = [p for n in [net] + list(seen) for p in design.nets.get(n, {}).get("ports", [])]
            if step is None:
                end = next((p for p in ports if p.startswith("scan_out")), None)
                break
            length += 1
            clocks.add(step[2])
            net = step[1]
        chains.append((port, length, end, clocks))

    roots = {}
    stitched = 0
    for port, length, end, clocks in chains:
        names = {clock_root(c) for c in clocks}
        roots[port] = names
        expected = "aclk" if port == "scan_in[8]" else "clk"
        ok = length > 0 and end == port.replace("scan_in", "scan_out") and names == {expected}
        stitched += ok
        report.item(f"scan chain {port}", ok,
                    f"{length} flops to {end or 'nowhere'}, clock {'/'.join(sorted(names)) or '-'}",
                    f"to {port.replace('scan_in', 'scan_out')} on {expected} only")
    on_chains = sum(length for port, length, end, clocks in chains)
    report.item("scan chain count", stitched == SCAN_CHAINS and on_chains == len(design.scan_flops),
                f"{stitched} complete, {on_chains} of {len(design.scan_flops)} scan flops on them",
                f"{SCAN_CHAINS}, every scan flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed .odb, or a .def with the platform's LEFs")
    parser.add_argument("--lef", action="append", help="LEF for a DEF, technology first")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    report = Report()
    try:
        lines = dump(args.design, args.lef or platform_lefs(), args.timeout)
        design = Design(lines)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  read {args.design}: {error}")
        print("FLOORPLAN CHECK FAIL")
        return 1

    source = "database" if args.design.endswith(".odb") else "flow/rules/routing_layers.tcl"
    checks = [check_outline, check_macros, check_reserved_tracks, check_padding, check_pins,
              lambda d, r: check_routing(d, r, source), check_scan]
    for check in checks:
        try:
            check(design, report)
        except Exception as error:
            report.item(f"{getattr(check, '__name__', 'check')}", False, f"crashed: {error!r}")

    verdict = "PASS" if report.failed == 0 else "FAIL"
    print(f"FLOORPLAN CHECK {verdict}: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
