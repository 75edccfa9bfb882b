"""Run the kit's DRC decks on windows cut out of the top's GDS.

The top's sign-off configuration leaves the kit's extra rule sets (sg13g2_maximal.drc) out, since
on the whole die they take longer than a working session. This script cuts the top's own area out
of its GDS in windows, the band above the lanes, the strip below them and the channels beside
them, each reaching 20 um into the lanes, and runs the kit's run_drc.py on each window in flat
mode: the main deck (ihp-sg13g2.drc) and the extra rule sets, without the density rules. The
lanes' interiors are left out; the lane's own sign-off runs the same decks on it.

A cut leaves shapes that break width and enclosure rules along the window's edges, so a marker is
counted only where it lies at least MARGIN um inside every edge that is a cut (an edge outside
the die is none). The windows overlap by twice that margin and more, so every place of the area is
that far inside one window. Markers found in two windows are counted once.

The kit's own macros (its SRAMs) are run through the same decks alone, as the kit's GDS holds
them, and a window's marker that equals one of theirs, moved to an instance's place, is the
kit's: it is listed apart and not counted. The flow context SRAM's Metal1 pin shapes lie off the
5 nm grid in the kit's own GDS.

    python drc_windows.py GDS TOP OUT_DIR [JOBS] [WINDOW ...]

A WINDOW is x1,y1,x2,y2 in um; without one the windows follow the lanes' places in the GDS.
Writes OUT_DIR/markers.txt and exits 1 if any marker is counted or any window's run fails.
"""

import concurrent.futures
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

LANE = "fhg_lane"
KIT_MACRO_PREFIX = "RM_IHPSG13_"  # the kit's SRAMs
MARGIN = 5.0          # um kept clear of a cut edge
INTO_LANE = 20.0      # um of each lane taken into the windows along its edges
BAND_PIECE = 520.0    # um, widest window in the band
STRIP_PIECE = 1100.0  # um, widest window in the strip
OVERLAP = 12.0        # um between neighbouring windows
DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")


def pieces(low, high, widest):
    """Split [low, high] into pieces of at most widest, neighbours overlapping by OVERLAP."""
    count = max(1, int((high - low - OVERLAP) // (widest - OVERLAP)) + 1)
    step = (high - low - OVERLAP) / count
    return [(low + i * step, low + (i + 1) * step + OVERLAP) for i in range(count)]


def windows_from_layout(layout, top):
    die = top.dbbox()
    lanes = sorted((inst.dbbox() for inst in top.each_inst() if inst.cell.name == LANE),
                   key=lambda box: box.left)
    if not lanes:
        sys.exit(f"drc_windows: no {LANE} instance in {top.name}")
    lane_bottom = min(box.bottom for box in lanes)
    lane_top = max(box.top for box in lanes)
    x0, x1 = die.left - MARGIN, die.right + MARGIN
    found = []
    for a, b in pieces(x0, x1, BAND_PIECE):
        found.append((a, lane_top - INTO_LANE, b, die.top + MARGIN))
    for a, b in pieces(x0, x1, STRIP_PIECE):
        found.append((a, die.bottom - MARGIN, b, lane_bottom + INTO_LANE))
    edges = [die.left - MARGIN] + [v for box in lanes for v in (box.left, box.right)] + [die.right + MARGIN]
    for west, east in zip(edges[0::2], edges[1::2]):
        a = west - INTO_LANE if west > die.left else west
        b = east + INTO_LANE if east < die.right else east
        for c, d in pieces(lane_bottom + INTO_LANE - OVERLAP, lane_top - INTO_LANE + OVERLAP, BAND_PIECE * 3):
            found.append((a, c, b, d))
    return die, found


def read_markers(report):
    """(rule, box) of every marker in a report database."""
    database = rdb.ReportDatabase()
    database.load(report)
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                continue
            found.append((rule, box))
    return found


def key(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def kit_placements(layout, top):
    """The kit's macros under the top, each with its instances' transformations into the top."""
    # The macros themselves, not the kit's cells inside them
    targets = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(KIT_MACRO_PREFIX)
               and any(not layout.cell(parent).name.startswith(KIT_MACRO_PREFIX) for parent in cell.each_parent_cell())]
    placements = {}
    if not targets:
        return placements
    it = top.begin_instances_rec()
    it.targets = targets
    while not it.at_end():
        cell = it.inst_cell()
        if cell.name.startswith(KIT_MACRO_PREFIX):
            placements.setdefault(cell.name, []).append(it.dtrans() * it.inst_dtrans())
        it.next()
    return placements


def run_deck(path, cell, folder):
    """run_drc.py on one cell of a GDS, both decks, flat, no density; the report or None."""
    with open(os.path.join(folder, "drc.log"), "w") as log:
        subprocess.run([sys.executable, DECK, f"--path={path}", f"--topcell={cell}",
                        f"--run_dir={os.path.join(folder, 'run')}", "--run_mode=flat", "--no_density", "--mp=1"],
                       stdout=log, stderr=subprocess.STDOUT, check=False)
    with open(os.path.join(folder, "drc.log")) as log:
        text = log.read()
    stem = os.path.splitext(os.path.basename(path))[0]
    report = os.path.join(folder, "run", f"{stem}_{cell}_full.lyrdb")
    if "Total DRC Run time" not in text or not os.path.exists(report):
        return None
    return report


def run_kit_macro(gds, name, out_dir):
    """The kit's macro alone, as the merged GDS holds it; its markers in its own coordinates."""
    folder = os.path.join(out_dir, f"kit_{name}")
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.read(gds)
    options = db.SaveLayoutOptions()
    options.select_cell(layout.cell(name).cell_index())
    path = os.path.join(folder, "macro.gds")
    layout.write(path, options)
    start = time.time()
    report = run_deck(path, name, folder)
    return name, time.time() - start, None if report is None else read_markers(report)


def run_window(gds, top_name, out_dir, index, window, die):
    folder = os.path.join(out_dir, f"w{index:02d}")
    os.makedirs(folder, exist_ok=True)
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    clipped = layout.clip(top.cell_index(), db.DBox(*window).to_itype(layout.dbu))
    layout.cell(clipped).name = f"{top_name}_w{index:02d}"
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    path = os.path.join(folder, "window.gds")
    layout.write(path, options)
    start = time.time()
    report = run_deck(path, f"{top_name}_w{index:02d}", folder)
    seconds = time.time() - start
    if report is None:
        return index, window, seconds, None, 0
    x1, y1, x2, y2 = window
    inner, cut = [], 0
    for rule, box in read_markers(report):
        inside = ((x1 <= die.left or box.left >= x1 + MARGIN) and (x2 >= die.right or box.right <= x2 - MARGIN)
                  and (y1 <= die.bottom or box.bottom >= y1 + MARGIN) and (y2 >= die.top or box.top <= y2 - MARGIN))
        if inside:
            inner.append(key(rule, box))
        else:
            cut += 1
    return index, window, seconds, inner, cut


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    gds, top_name, out_dir = sys.argv[1:4]
    jobs = int(sys.argv[4]) if len(sys.argv) > 4 else 4
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"drc_windows: no cell {top_name} in {gds}")
    die, windows = windows_from_layout(layout, top)
    if len(sys.argv) > 5:
        windows = [tuple(float(v) for v in text.split(",")) for text in sys.argv[5:]]
    placements = kit_placements(layout, top)
    del layout
    os.makedirs(out_dir, exist_ok=True)
    start = time.time()
    results = []
    kit_runs = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        kit_futures = [pool.submit(run_kit_macro, gds, name, out_dir) for name in sorted(placements)]
        futures = [pool.submit(run_window, gds, top_name, out_dir, i, w, die) for i, w in enumerate(windows)]
        for future in concurrent.futures.as_completed(futures):
            index, window, seconds, inner, cut = future.result()
            state = "FAILED TO RUN" if inner is None else f"{len(inner)} markers, {cut} on the cut"
            print(f"drc_windows: w{index:02d} ({window[0]:.1f}, {window[1]:.1f}; {window[2]:.1f}, {window[3]:.1f}) "
                  f"{seconds:.0f} s, {state}", flush=True)
            results.append((index, window, seconds, inner, cut))
        for future in kit_futures:
            name, seconds, found = future.result()
            state = "FAILED TO RUN" if found is None else f"{len(found)} markers"
            print(f"drc_windows: the kit's {name} alone, {len(placements[name])} instances, {seconds:.0f} s, {state}",
                  flush=True)
            kit_runs.append((name, seconds, found))
    kit_keys = set()
    for name, seconds, found in kit_runs:
        for rule, box in found or []:
            for trans in placements[name]:
                kit_keys.add(key(rule, box.transformed(trans)))
    failed = [r for r in results if r[3] is None] + [r for r in kit_runs if r[2] is None]
    found = {m for r in results if r[3] for m in r[3]}
    kit_own = sorted(found & kit_keys)
    markers = sorted(found - kit_keys)
    kit_rules = {}
    for marker in kit_own:
        kit_rules[marker[0]] = kit_rules.get(marker[0], 0) + 1
    with open(os.path.join(out_dir, "markers.txt"), "w") as out:
        out.write(f"# {gds}, cell {top_name}: {len(windows)} windows, both decks, flat, no density\n")
        for index, window, seconds, inner, cut in sorted(results):
            out.write(f"w{index:02d} {window[0]:.3f} {window[1]:.3f} {window[2]:.3f} {window[3]:.3f} "
                      f"{seconds:.0f} s {'failed' if inner is None else len(inner)} markers, {cut} on the cut\n")
        for name, seconds, kit_found in kit_runs:
            out.write(f"kit {name} alone {seconds:.0f} s {'failed' if kit_found is None else len(kit_found)} markers\n")
        for marker in kit_own:
            out.write("kit's own %s (%.3f, %.3f; %.3f, %.3f)\n" % marker)
        for marker in markers:
            out.write("marker %s (%.3f, %.3f; %.3f, %.3f)\n" % marker)
    for marker in markers:
        print("drc_windows: marker %s (%.3f, %.3f; %.3f, %.3f)" % marker)
    if kit_own:
        print(f"drc_windows: {len(kit_own)} markers that the kit's macros give alone, not counted: "
              + ", ".join(f"{rule} {count}" for rule, count in sorted(kit_rules.items())))
    verdict = "FAIL" if markers or failed else "pass"
    print(f"drc_windows: {verdict}: {len(windows)} windows, {len(failed)} runs failed, "
          f"{len(markers)} markers, {time.time() - start:.0f} s")
    sys.exit(1 if markers or failed else 0)


if __name__ == "__main__":
    main()
