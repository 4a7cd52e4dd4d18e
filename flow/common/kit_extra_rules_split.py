#!/usr/bin/env python3
"""Run the kit's extra-rules (maximal) deck on a large layout in parts.

Run as one process on the top level of release 2.1, the deck did not end in
five hours: its latch-up rule LU.a grows every NWell tie 20 um inside NWell
in 0.1 um steps over the whole die. This script splits the work so that each
part ends:

  part "rest"  the whole layout, every rule of the deck except the latch-up
               group (the deck's own latchUpRules switch set to false);
  part "tNN"   one region tile of a grid, clipped from the layout with a halo
               on each side, lower metal layers only, with every rule of the
               deck on. Only the latch-up markers (LU.*) that touch the tile's
               own region (without the halo) are counted from it.

The halo must be at least the largest distance that a latch-up rule looks
across (20 um for LU.a; the path inside NWell is no shorter than the straight
line, so every tie that can clear a point lies within 20 um of it). The
layers removed from the tiles (Metal2 and above, their vias) are not read by
the latch-up rules of the deck.

Usage:
  kit_extra_rules_split.py --gds G --top T --out DIR [--nx 3 --ny 2
                           --halo 30 --threads 2 --jobs 7]
Prints one line per part and a summary; exits 1 if any part failed or left
no report, and 2 if markers were found.
"""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

import klayout.db as kdb

KIT_DRC = "/opt/pdk/ihp-sg13g2/libs.tech/klayout/tech/drc"
DECK = os.path.join(KIT_DRC, "rule_decks", "sg13g2_maximal.drc")
JSON_DEFAULT = os.path.join(KIT_DRC, "rule_decks", "sg13g2_tech_default.json")
JSON_TECH = "/opt/pdk/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
# GDS layer numbers of Metal2..TopMetal2 and Via1..TopVia2 (kit layer map).
UPPER_LAYERS = {10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


def clip_tiles(gds, top, out, nx, ny, halo_um):
    ly = kdb.Layout()
    ly.read(gds)
    cell = ly.cell(top)
    if cell is None:
        sys.exit(f"error: no cell {top} in {gds}")
    bb = cell.bbox()
    dbu = ly.dbu
    halo = int(round(halo_um / dbu))
    for li in list(ly.layer_indexes()):
        if ly.get_info(li).layer in UPPER_LAYERS:
            ly.clear_layer(li)
    tiles = []
    w = (bb.right - bb.left + nx - 1) // nx
    h = (bb.top - bb.bottom + ny - 1) // ny
    for j in range(ny):
        for i in range(nx):
            core = kdb.Box(bb.left + i * w, bb.bottom + j * h,
                           min(bb.right, bb.left + (i + 1) * w),
                           min(bb.top, bb.bottom + (j + 1) * h))
            name = f"t{j}{i}"
            ci = ly.clip(cell.cell_index(), core.enlarged(halo, halo))
            ly.rename_cell(ci, f"{top}_{name}")
            path = os.path.join(out, f"{name}.gds")
            opt = kdb.SaveLayoutOptions()
            opt.clear_cells()
            opt.add_cell(ci)
            ly.write(path, opt)
            tiles.append((name, path, f"{top}_{name}", core))
    return tiles, dbu


def run_part(name, gds, top, out, threads, latchup):
    # The deck resolves a relative report path against the layout's folder.
    gds = os.path.abspath(gds)
    rep = os.path.abspath(os.path.join(out, f"{name}.lyrdb"))
    log = os.path.abspath(os.path.join(out, f"{name}.log"))
    json = JSON_TECH if os.path.isfile(JSON_TECH) else JSON_DEFAULT
    cmd = ["klayout", "-b", "-r", DECK,
           "-rd", f"input={gds}", "-rd", f"topcell={top}",
           "-rd", f"report={rep}", "-rd", f"log={log}",
           "-rd", f"threads={threads}", "-rd", "run_mode=deep",
           "-rd", f"drc_json={json}", "-rd", f"drc_json_default={JSON_DEFAULT}",
           "-rd", "no_recommended=false", "-rd", "tables=sg13g2_maximal",
           "-rd", f"latchUpRules={'true' if latchup else 'false'}"]
    t0 = time.time()
    with open(os.path.join(out, f"{name}.stdout"), "w") as so:
        rc = subprocess.call(cmd, stdout=so, stderr=subprocess.STDOUT)
    return name, rc, time.time() - t0, rep


def markers(rep, dbu_box=None, dbu=0.001, only_prefix=None):
    """Return {category: count} of a report, optionally only markers that
    touch dbu_box and only categories starting with only_prefix."""
    root = ET.parse(rep).getroot()
    counts = {}
    for cat in root.iter("category"):
        n = cat.findtext("name")
        if n is not None:
            counts.setdefault(n.strip("'"), 0)
    items = root.find("items")
    if items is None:
        return counts
    for it in items.findall("item"):
        cat = it.findtext("category").strip("'")
        if only_prefix and not cat.startswith(only_prefix):
            continue
        if dbu_box is not None:
            touched = False
            for v in it.iter("value"):
                txt = v.text or ""
                try:
                    shape = kdb.DPolygon.from_s(txt.split(":", 1)[1])
                    b = shape.bbox()
                except Exception:
                    try:
                        b = kdb.DEdgePair.from_s(txt.split(":", 1)[1]).bbox()
                    except Exception:
                        sys.exit(f"error: unparsed marker in {rep}: {txt}")
                bi = kdb.Box(int(b.left / dbu), int(b.bottom / dbu),
                             int(b.right / dbu), int(b.top / dbu))
                if bi.touches(dbu_box):
                    touched = True
            if not touched:
                continue
        counts[cat] = counts.get(cat, 0) + 1
    return counts


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--gds", required=True)
    ap.add_argument("--top", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--nx", type=int, default=3)
    ap.add_argument("--ny", type=int, default=2)
    ap.add_argument("--halo", type=float, default=30.0)
    ap.add_argument("--threads", type=int, default=2)
    ap.add_argument("--jobs", type=int, default=7)
    a = ap.parse_args()
    if a.halo < 20.0:
        sys.exit("error: the halo must be at least 20 um (LU.a)")
    os.makedirs(a.out, exist_ok=True)
    tiles, dbu = clip_tiles(a.gds, a.top, a.out, a.nx, a.ny, a.halo)
    parts = [("rest", os.path.abspath(a.gds), a.top, False)]
    parts += [(n, p, t, True) for n, p, t, _ in tiles]
    cores = {n: c for n, _, _, c in tiles}
    failed = False
    total = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=a.jobs) as ex:
        futs = [ex.submit(run_part, n, g, t, a.out, a.threads, lu)
                for n, g, t, lu in parts]
        for f in concurrent.futures.as_completed(futs):
            name, rc, secs, rep = f.result()
            if rc != 0 or not os.path.isfile(rep):
                print(f"part {name}: FAILED (exit {rc}) after {secs:.0f} s")
                failed = True
                continue
            if name == "rest":
                c = markers(rep)
                if any(k.startswith("LU.") for k in c if c[k]):
                    print("part rest: latch-up markers in a run without them")
                    failed = True
            else:
                c = markers(rep, cores[name], dbu, only_prefix="LU.")
                if not any(k.startswith("LU.") for k in c):
                    print(f"part {name}: no LU category in its report")
                    failed = True
                c = {k: v for k, v in c.items() if k.startswith("LU.")}
            n = sum(c.values())
            print(f"part {name}: {n} markers, {len(c)} rules, {secs:.0f} s",
                  flush=True)
            for k, v in c.items():
                total[k] = total.get(k, 0) + v
    bad = {k: v for k, v in total.items() if v}
    print(f"rules reported: {len(total)}; markers: {sum(bad.values())}")
    for k, v in sorted(bad.items()):
        print(f"  {k}: {v}")
    if failed:
        print("RESULT: INCOMPLETE")
        return 1
    print("RESULT: " + ("CLEAN" if not bad else "MARKERS"))
    return 2 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
