#!/usr/bin/env python3
"""Signal nets that cross the lower FFT SRAM pair, and their detours.

Reads a database (DESIGN_DB) with global-route guides or routed wires and
counts the signal nets with pins both north of the lower FFT SRAM pair
(u_fft_ram2, u_fft_ram3; the channel under the upper pair) and south of it,
within the pair's width. For these it prints the sum of their pin boxes
(HPWL), of their guides' lengths and of their routed wire, and the longest.
An SRAM's obstruction covers Metal1 to Metal4 and Metal5 runs east-west, so
such a net crosses the pair only through the gap between the two SRAMs or
round an end.

    DESIGN_DB=x.odb openroad -python -no_init -no_splash scripts/crossing_nets.py

Exits 2 (cannot run) without a database or without both SRAMs.
"""
import os
import sys

import odb


def finish(code):
    # openroad -python turns SystemExit into its own status, so the code is
    # handed to the operating system directly.
    sys.stdout.flush()
    os._exit(code)


def cannot_run(message):
    print(f"FAIL  cannot run: {message}")
    finish(2)


def main():
    path = os.environ.get("DESIGN_DB", "")
    if not path or not os.path.exists(path):
        cannot_run(f"no database '{path}' (DESIGN_DB)")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        for role in ("fft_ram2", "fft_ram3"):
            if inst.getMaster().isBlock() and f".u_{role}." in inst.getName():
                boxes[role] = inst.getBBox()
    if len(boxes) != 2:
        cannot_run("u_fft_ram2 and u_fft_ram3 not both found")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and not inst.getPlacementStatus().startswith(("PLACED", "FIRM", "LOCKED", "FIXED")):
            cannot_run(f"{inst.getName()} is not placed")
    west, east = boxes["fft_ram2"], boxes["fft_ram3"]
    x0, x1 = min(west.xMin(), east.xMin()), max(west.xMax(), east.xMax())
    y0, y1 = min(west.yMin(), east.yMin()), max(west.yMax(), east.yMax())
    gap = (east.xMin() - west.xMax()) / dbu
    print(f"lower pair x {x0 / dbu:.1f} to {x1 / dbu:.1f}, y {y0 / dbu:.1f} to {y1 / dbu:.1f} um, "
          f"gap between the SRAMs {gap:.1f} um")

    margin = 50 * dbu
    count, hpwl, guides, routed = 0, 0.0, 0.0, 0.0
    rows = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        north = south = False
        xs, ys = [], []
        for iterm in net.getITerms():
            ok, x, y = iterm.getAvgXY()
            if not ok:
                box = iterm.getInst().getBBox()
                x, y = box.xCenter(), box.yCenter()
            xs.append(x)
            ys.append(y)
            if x0 - margin <= x <= x1:
                north |= y >= y1 - 5 * dbu
                south |= y <= y0 + 5 * dbu
        if not (north and south):
            continue
        count += 1
        net_hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
        net_guides = sum(max(g.getBox().dx(), g.getBox().dy()) for g in net.getGuides()) / dbu
        wire = net.getWire()
        net_routed = wire.getLength() / dbu if wire else 0.0
        hpwl += net_hpwl
        guides += net_guides
        routed += net_routed
        rows.append((max(net_guides, net_routed), net_hpwl, net_guides, net_routed, net.getName()))
    if count and guides == 0 and routed == 0:
        cannot_run("the crossing nets have neither guides nor wires (no global route)")
    print(f"crossing nets {count}: hpwl {hpwl:.0f} um, guides {guides:.0f} um, routed {routed:.0f} um")
    for _, net_hpwl, net_guides, net_routed, name in sorted(rows, reverse=True)[:10]:
        print(f"  {name:58s} hpwl {net_hpwl:6.0f} guides {net_guides:6.0f} routed {net_routed:6.0f}")
    return 0


if __name__ == "__main__":
    finish(main())
