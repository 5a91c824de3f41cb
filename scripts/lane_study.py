# ============================================================================
# lane_study.py  Pieces of each lane in a layout, and the wire between them
# ============================================================================
#
# RFD_DEF=.../6_final.def [RFD_BIN_UM=5.4] openroad -python -exit scripts/lane_study.py
#
# A study, not a check: it gives figures and fails only when it cannot read
# the layout or finds no lane. For each lane of the layout it gives:
#
# - where each of its units lies (cells and centre);
# - its pieces: the die is cut into square bins, each bin belongs to the
#   unit or lane that owns most of the logic cells in it, and a piece is a
#   group of a lane's bins that touch by an edge. A lane cell in a bin of
#   another owner is a stray;
# - its signal nets, by where their pins lie (one piece, several pieces,
#   another unit), with their count and routed wire length.
#
# Repair and clock-tree buffers carry no unit name. Each takes the owner of
# the cell that drives it, followed back through other such buffers.

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402  (OpenROAD's Python)
import layout_geometry as lg  # noqa: E402

LANE = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.u_lane\.(u_[a-z0-9_]+\.)?")
UNIT = re.compile(r"^(u_[a-z0-9_]+)[.\\]")
SPARE = re.compile(r"^spare_")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def owner_of_name(name):
    """(owner, sub-unit) from an instance name, or None for a cell with no
    unit name."""
    match = LANE.match(name)
    if match:
        sub = (match.group(2) or "u_lane.").rstrip(".")
        return "lane%s" % match.group(1), sub
    if SPARE.match(name):
        return "spare", "spare"
    match = UNIT.match(name)
    if match:
        return match.group(1), match.group(1)
    return None


def is_physical(master):
    name = master.getName()
    return any(key in name for key in PHYSICAL) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP")


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]


def main():
    def_path = lg.need_env("RFD_DEF")
    bin_um = float(os.environ.get("RFD_BIN_UM", "5.4"))
    db, block = lg.read_layout(odb, def_path)
    dbu = block.getDbUnitsPerMicron()

    # ------------------------------------------------------------------------
    # Owners
    # ------------------------------------------------------------------------
    owner = {}
    sub_unit = {}
    logic = []
    unnamed = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        logic.append(inst)
        found = owner_of_name(inst.getName())
        if found:
            owner[inst.getName()], sub_unit[inst.getName()] = found
        else:
            unnamed.append(inst)

    def driver_inst(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    # Buffers take their driver's owner, through chains of buffers
    for _ in range(64):
        changed = 0
        for inst in unnamed:
            if inst.getName() in owner:
                continue
            for iterm in signal_iterms(inst):
                if not iterm.isInputSignal() or iterm.getNet().getSigType() == "CLOCK":
                    continue
                driver = driver_inst(iterm.getNet())
                if driver is None:
                    owner[inst.getName()], sub_unit[inst.getName()] = "port", "port"
                    changed += 1
                elif driver.getName() in owner:
                    owner[inst.getName()] = owner[driver.getName()]
                    sub_unit[inst.getName()] = sub_unit[driver.getName()]
                    changed += 1
                break
        if not changed:
            break
    for inst in unnamed:
        if inst.getName() not in owner:
            owner[inst.getName()], sub_unit[inst.getName()] = "clock", "clock"

    lanes = sorted({o for o in owner.values() if o.startswith("lane")})
    if not lanes:
        lg.fail("no lane cell in %s" % def_path)

    # ------------------------------------------------------------------------
    # Bins and pieces
    # ------------------------------------------------------------------------
    step = int(round(bin_um * dbu))
    centre = {}
    counts = defaultdict(lambda: defaultdict(int))
    for inst in logic:
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        centre[inst.getName()] = (x, y)
        who = owner[inst.getName()]
        if who in ("clock", "port"):
            continue
        counts[(x // step, y // step)][who] += 1
    bin_owner = {b: max(c.items(), key=lambda item: item[1])[0] for b, c in counts.items()}

    piece_of_bin = {}
    pieces = defaultdict(list)
    for lane in lanes:
        bins = {b for b, o in bin_owner.items() if o == lane}
        number = 0
        while bins:
            start = bins.pop()
            group = [start]
            todo = [start]
            while todo:
                bx, by = todo.pop()
                for nb in ((bx + 1, by), (bx - 1, by), (bx, by + 1), (bx, by - 1)):
                    if nb in bins:
                        bins.remove(nb)
                        group.append(nb)
                        todo.append(nb)
            pieces[lane].append(group)
        pieces[lane].sort(key=len, reverse=True)
        for number, group in enumerate(pieces[lane]):
            for b in group:
                piece_of_bin[b] = number

    def place(name):
        """(owner, piece) of a cell: piece is -1 for a stray lane cell."""
        who = owner[name]
        if not who.startswith("lane"):
            return who, None
        x, y = centre[name]
        b = (x // step, y // step)
        if bin_owner.get(b) == who:
            return who, piece_of_bin[b]
        return who, -1

    # ------------------------------------------------------------------------
    # Units of each lane, and pieces
    # ------------------------------------------------------------------------
    print("lane_study: %s, bins of %.2f um, %d logic cells, %d without a unit name" % (
        os.path.basename(def_path), bin_um, len(logic), len(unnamed)))
    for lane in lanes:
        members = [n for n, o in owner.items() if o == lane]
        print("")
        print("%s: %d cells with its buffers" % (lane, len(members)))
        by_sub = defaultdict(list)
        for name in members:
            by_sub[sub_unit[name]].append(centre[name])
        for sub in sorted(by_sub):
            points = by_sub[sub]
            cx = sum(p[0] for p in points) / len(points) / dbu
            cy = sum(p[1] for p in points) / len(points) / dbu
            print("  unit %-10s %6d cells, centre (%6.1f, %6.1f) um" % (sub, len(points), cx, cy))
        in_piece = defaultdict(lambda: defaultdict(int))
        strays = 0
        for name in members:
            _, piece = place(name)
            if piece < 0:
                strays += 1
            else:
                in_piece[piece][sub_unit[name]] += 1
        total = len(members)
        for number, group in enumerate(pieces[lane]):
            cells = sum(in_piece[number].values())
            if cells < 0.01 * total:
                continue
            xs = [b[0] for b in group]
            ys = [b[1] for b in group]
            subs = ", ".join("%s %d" % (s, c) for s, c in sorted(in_piece[number].items(), key=lambda i: -i[1]) if c >= 0.02 * cells)
            print("  piece %d: %6d cells (%4.1f %%), %3d bins, x %5.1f to %5.1f, y %5.1f to %5.1f um; %s" % (
                number, cells, 100.0 * cells / total, len(group), min(xs) * bin_um, (max(xs) + 1) * bin_um,
                min(ys) * bin_um, (max(ys) + 1) * bin_um, subs))
        small = [n for n in range(len(pieces[lane])) if sum(in_piece[n].values()) < 0.01 * total]
        print("  %d smaller pieces hold %d cells; %d cells are strays in bins of other owners" % (
            len(small), sum(sum(in_piece[n].values()) for n in small), strays))

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------
    # A connection is a net driven by a named cell, a macro or a port,
    # together with the nets of the unnamed buffers that it drives, followed
    # through chains of them. Its wire is the routed length of all those nets
    # and its ends are the named cells, macros and ports that it reaches. A
    # stray lane cell counts in the piece of its lane nearest to it.
    def nearest_piece(name):
        who, piece = place(name)
        if piece is None or piece >= 0:
            return piece
        x, y = centre[name]
        b = (x // step, y // step)
        best = None
        for number, group in enumerate(pieces[who]):
            for gb in group:
                d = abs(gb[0] - b[0]) + abs(gb[1] - b[1])
                if best is None or d < best[0]:
                    best = (d, number)
        return best[1] if best else 0

    def is_buffer(inst):
        if inst.getName() not in owner or owner_of_name(inst.getName()):
            return False
        terms = signal_iterms(inst)
        return sum(1 for t in terms if t.isInputSignal()) == 1 and sum(1 for t in terms if t.isOutputSignal()) == 1

    def length_of(net):
        wire = net.getWire()
        return wire.getLength() if wire is not None else 0

    kinds = defaultdict(lambda: [0, 0])
    crossings = defaultdict(lambda: [0, 0])
    per_lane_wire = defaultdict(int)
    all_wire = sum(length_of(net) for net in block.getNets()
                   if net.getSigType() not in ("POWER", "GROUND", "CLOCK") and not net.isSpecial())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial():
            continue
        source = driver_inst(net)
        if source is not None and is_buffer(source):
            continue
        if source is None:
            root = ("port", None, "port")
        elif source.getMaster().isBlock():
            root = ("macro", None, source.getName().split(".")[0])
        elif source.getName() in owner:
            root = (owner[source.getName()], nearest_piece(source.getName()), sub_unit[source.getName()])
        else:
            continue
        length = 0
        ends = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            length += length_of(current)
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getMaster().isBlock():
                    ends.append(("macro", None, inst.getName().split(".")[0]))
                elif is_buffer(inst):
                    for out in signal_iterms(inst):
                        if out.isOutputSignal():
                            todo.append(out.getNet())
                elif inst.getName() in owner:
                    ends.append((owner[inst.getName()], nearest_piece(inst.getName()), sub_unit[inst.getName()]))
            if current.getBTerms() and current is not net:
                ends.append(("port", None, "port"))
        lanes_on = {e[0] for e in ends + [root] if e[0].startswith("lane")}
        for lane in lanes_on:
            share = length / len(lanes_on)
            per_lane_wire[lane] += share
            others = sorted({e[0] for e in ends + [root] if e[0] != lane})
            if others:
                direction = "from" if root[0] != lane else "to"
                key = (lane, "%s %s" % (direction, "+".join(others)))
            elif {e[1] for e in ends} <= {root[1]}:
                key = (lane, "within one piece")
            else:
                key = (lane, "between pieces")
                subs = "%s to %s" % (root[2], "+".join(sorted({e[2] for e in ends})))
                crossings[(lane, subs)][0] += 1
                crossings[(lane, subs)][1] += length
            kinds[key][0] += 1
            kinds[key][1] += share

    print("")
    print("Connections of each lane (one shared by several lanes counts a share of its wire in each)")
    for lane in lanes:
        members = sum(1 for o in owner.values() if o == lane)
        print("%s: %.0f um of wire, %.2f um per cell" % (lane, per_lane_wire[lane] / dbu, per_lane_wire[lane] / dbu / members))
        rows = sorted(((k[1], v) for k, v in kinds.items() if k[0] == lane), key=lambda i: -i[1][1])
        rest = [0, 0]
        for kind, (count, length) in rows:
            if length / dbu < 500:
                rest[0] += count
                rest[1] += length
                continue
            print("  %-44s %6d %9.0f um" % (kind, count, length / dbu))
        print("  %-44s %6d %9.0f um" % ("others, each under 500 um", rest[0], rest[1] / dbu))
        top = sorted(((k, v) for k, v in crossings.items() if k[0] == lane), key=lambda i: -i[1][1])[:6]
        for (name, subs), (count, length) in top:
            print("    between pieces, %-36s %5d %8.0f um" % (subs, count, length / dbu))
    print("")
    print("lane_study: %.0f um of signal wire in all, %.0f um of it on the lanes' connections" % (
        all_wire / dbu, sum(per_lane_wire.values()) / dbu))


main()
