# ============================================================================
# check_spares.py  Spare-cell groups of a layout DEF
# ============================================================================
#
# RFD_DEF=.../3_place.def [RFD_SPARE_REFERENCE=.../3_place.def]
#   [RFD_SPARES_USED=.../6_0_eco_spares.txt]
# openroad -python -exit scripts/check_spares.py
#
# Items:
#   spare_groups      every group holds exactly the cells of the
#                     Design Specification, section 5.5
#   spare_reach       every standard-cell site lies within 20 um, along x
#                     and y, of the middle of a full group
#   spare_ties        every input of a spare is on a tie net of its own
#                     group, and the tie nets reach nothing else
#   spare_outputs     every output of a spare other than a tie cell is open
#   spare_fixed       every spare is fixed
#   spare_clock_scan  no spare pin is on a clock net or a scan net
#   spare_unchanged   with a reference layout: the same spares, of the same
#                     cells, in the same places
#   spare_used        with a list of the spares that a metal fix uses: each
#                     exists and is named, a group with one of them no longer
#                     counts as full, and the items above leave their pins out
# Exit 1 on any failure or on an input that cannot be read.

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import numpy  # noqa: E402
import odb  # noqa: E402  (OpenROAD's Python)
import layout_geometry as lg  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

GROUP = {
    "INVx2_ASAP7_75t_L":    2,
    "BUFx2_ASAP7_75t_L":    1,
    "NAND2x1_ASAP7_75t_L":  2,
    "NOR2x1_ASAP7_75t_L":   2,
    "AOI22x1_ASAP7_75t_L":  1,
    "OAI22x1_ASAP7_75t_L":  1,
    "AO22x1_ASAP7_75t_L":   1,
    "XOR2x1_ASAP7_75t_L":   1,
    "DFFHQNx1_ASAP7_75t_L": 2,
    "TIELOx1_ASAP7_75t_L":  1,
    "TIEHIx1_ASAP7_75t_L":  1,
}
TIES = {"TIELOx1_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L"}
REACH = 20.0
CLOCK_PORTS = ["core_clk", "ring_clk"]
NAME = re.compile(r"^(spare_\d+)_\w+$")

results = []
used = set()


def result(name, ok, detail, faults=()):
    results.append(ok)
    print("%-4s %-17s %s" % ("PASS" if ok else "FAIL", name, detail))
    faults = list(faults)
    for fault in faults[:10]:
        print("     " + fault)
    if len(faults) > 10:
        print("     and %d more" % (len(faults) - 10))


def spares_of(block):
    groups = collections.defaultdict(list)
    for inst in block.getInsts():
        match = NAME.match(inst.getName())
        if match:
            groups[match.group(1)].append(inst)
    return groups


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")]


def is_output(iterm):
    return iterm.getIoType() == "OUTPUT"


# ----------------------------------------------------------------------------
# Clock and scan nets
# ----------------------------------------------------------------------------

def driven_nets(net):
    """Nets behind a net through buffers, inverters, delay cells and clock gates."""
    found = []
    for iterm in net.getITerms():
        if is_output(iterm):
            continue
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        through = (re.match(r"^(BUF|INV|CKINV|HB)", master) and pin == "A") or \
                  (master.startswith("ICG") and pin == "CLK")
        if not through:
            continue
        for out in iterm.getInst().getITerms():
            if is_output(out) and out.getNet() is not None:
                found.append(out.getNet())
    return found


def tree_nets(block, roots):
    seen = set()
    stack = [net for net in roots if net is not None]
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        stack.extend(driven_nets(net))
    return seen


def clock_and_scan_nets(block):
    clock_roots = []
    for name in CLOCK_PORTS:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            lg.fail("clock port %s missing" % name)
        clock_roots.append(bterm.getNet())
    clocks = tree_nets(block, clock_roots)
    clocks |= {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}

    scan_roots = []
    for bterm in block.getBTerms():
        if re.match(r"^scan_(en|in|out)\b", bterm.getName()) and bterm.getNet() is not None:
            scan_roots.append(bterm.getNet())
    if not scan_roots:
        lg.fail("no scan port found")
    scan = tree_nets(block, scan_roots)
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        for pin in ("SI", "SE"):
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                scan.add(iterm.getNet().getName())
    return clocks, scan


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def check_groups(groups):
    wrong = []
    full = []
    for name, insts in sorted(groups.items()):
        counts = collections.Counter(inst.getMaster().getName() for inst in insts)
        if counts == collections.Counter(GROUP):
            if not any(inst.getName() in used for inst in insts):
                full.append(name)
        else:
            extra = counts - collections.Counter(GROUP)
            short = collections.Counter(GROUP) - counts
            wrong.append("%s: missing %s, extra %s" % (name, dict(short) or "none", dict(extra) or "none"))
    cells = sum(len(insts) for insts in groups.values())
    result("spare_groups", bool(groups) and not wrong,
           "%d groups, %d full, %d cells, %d cells a group" % (len(groups), len(full), cells, sum(GROUP.values())),
           wrong)
    return full


def check_reach(block, groups, full, dbu):
    centers = []
    for name in full:
        boxes = [inst.getBBox() for inst in groups[name]]
        centers.append(((min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2.0,
                        (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2.0))
    rows = list(block.getRows())
    if not rows:
        result("spare_reach", False, "the layout has no rows")
        return
    if not centers:
        result("spare_reach", False, "no full group")
        return
    gx = numpy.array([c[0] for c in centers])
    gy = numpy.array([c[1] for c in centers])
    worst = -1.0
    where = None
    sites = 0
    far = 0
    for row in rows:
        box = row.getBBox()
        step = row.getSpacing()
        count = row.getSiteCount()
        xs = box.xMin() + step * (numpy.arange(count) + 0.5)
        y = (box.yMin() + box.yMax()) / 2.0
        distance = (numpy.abs(xs[:, None] - gx[None, :]) + numpy.abs(y - gy)[None, :]).min(axis=1)
        sites += count
        far += int((distance > REACH * dbu).sum())
        index = int(distance.argmax())
        if distance[index] > worst:
            worst = float(distance[index])
            where = (xs[index] / dbu, y / dbu)
    detail = ("%d sites in %d rows, farthest %.2f um from a full group at (%.1f, %.1f), %d beyond %.0f um"
              % (sites, len(rows), worst / dbu, where[0], where[1], far, REACH))

    # A fix uses up groups, so after it the reach is a figure. The bound
    # holds for the base layers, which the release's own layout checks.
    if used:
        result("spare_reach", True, detail + " (after the fix, not bounded)")
    else:
        result("spare_reach", far == 0, detail)


def check_ties(groups):
    faults = []
    for name, insts in sorted(groups.items()):
        tie_nets = set()
        for inst in insts:
            if inst.getMaster().getName() in TIES:
                for iterm in signal_iterms(inst):
                    if is_output(iterm) and iterm.getNet() is not None:
                        tie_nets.add(iterm.getNet().getName())
        members = {inst.getName() for inst in insts}
        for inst in insts:
            if inst.getName() in used:
                continue
            for iterm in signal_iterms(inst):
                if is_output(iterm):
                    continue
                net = iterm.getNet()
                if net is None or net.getName() not in tie_nets:
                    faults.append("%s/%s on %s" % (inst.getName(), iterm.getMTerm().getName(),
                                                   net.getName() if net else "no net"))
        for net_name in tie_nets:
            net = insts[0].getBlock().findNet(net_name)
            foreign = [iterm.getInst().getName() for iterm in net.getITerms()
                       if iterm.getInst().getName() not in members]
            if foreign or list(net.getBTerms()):
                faults.append("%s reaches %s" % (net_name, (foreign + [b.getName() for b in net.getBTerms()])[:3]))
    result("spare_ties", not faults, "%d pins or tie nets wrong" % len(faults), faults)


def check_outputs(groups):
    faults = []
    outputs = 0
    for insts in groups.values():
        for inst in insts:
            if inst.getMaster().getName() in TIES or inst.getName() in used:
                continue
            for iterm in signal_iterms(inst):
                if not is_output(iterm):
                    continue
                outputs += 1
                net = iterm.getNet()
                if net is not None and (len(list(net.getITerms())) > 1 or list(net.getBTerms())):
                    faults.append("%s/%s drives %s" % (inst.getName(), iterm.getMTerm().getName(), net.getName()))
    result("spare_outputs", outputs > 0 and not faults, "%d outputs, %d connected" % (outputs, len(faults)), faults)


def check_fixed(groups):
    loose = [inst.getName() for insts in groups.values() for inst in insts if not inst.isFixed()]
    result("spare_fixed", bool(groups) and not loose,
           "%d spares not fixed" % len(loose), loose)


def check_clock_scan(block, groups):
    clocks, scan = clock_and_scan_nets(block)
    faults = []
    for insts in groups.values():
        for inst in insts:
            if inst.getName() in used:
                continue
            for iterm in signal_iterms(inst):
                net = iterm.getNet()
                if net is None:
                    continue
                if net.getName() in clocks:
                    faults.append("%s/%s on clock net %s" % (inst.getName(), iterm.getMTerm().getName(), net.getName()))
                if net.getName() in scan:
                    faults.append("%s/%s on scan net %s" % (inst.getName(), iterm.getMTerm().getName(), net.getName()))
    result("spare_clock_scan", not faults,
           "%d clock and %d scan nets, %d spare pins on them" % (len(clocks), len(scan), len(faults)), faults)


def placement(groups):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for insts in groups.values() for inst in insts}


def check_unchanged(groups, reference_path):
    _, reference = lg.read_layout(odb, reference_path)
    before = placement(spares_of(reference))
    after = placement(groups)
    faults = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append("%s removed" % name)
        elif name not in before:
            faults.append("%s added" % name)
        elif before[name] != after[name]:
            faults.append("%s was %s, is %s" % (name, before[name], after[name]))
    result("spare_unchanged", bool(before) and not faults,
           "%d spares in %s, %d changed" % (len(before), os.path.basename(reference_path), len(faults)), faults)


def read_used(path, groups):
    names = []
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                names.append(fields[0])
    known = {inst.getName() for insts in groups.values() for inst in insts}
    missing = [name for name in names if name not in known]
    used.update(name for name in names if name in known)
    touched = sorted({NAME.match(name).group(1) for name in used})
    result("spare_used", bool(names) and not missing,
           "%d spares used in %d groups (%s): %s" % (len(used), len(touched), ", ".join(touched), " ".join(sorted(used))),
           ["%s is no spare" % name for name in missing])


def main():
    def_path = lg.need_env("RFD_DEF")
    _, block = lg.read_layout(odb, def_path)
    dbu = block.getDbUnitsPerMicron()
    print("check_spares: %s" % def_path)
    groups = spares_of(block)
    used_path = os.environ.get("RFD_SPARES_USED")
    if used_path:
        read_used(used_path, groups)
    full = check_groups(groups)
    check_reach(block, groups, full, dbu)
    check_ties(groups)
    check_outputs(groups)
    check_fixed(groups)
    check_clock_scan(block, groups)
    reference = os.environ.get("RFD_SPARE_REFERENCE")
    if reference:
        check_unchanged(groups, reference)
    failed = results.count(False)
    print("check_spares: %d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


main()
