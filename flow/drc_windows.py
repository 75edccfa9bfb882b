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
    with open(os.path.join(folder, "drc.log"), "w") as log:
        subprocess.run([sys.executable, DECK, f"--path={path}", f"--topcell={top_name}_w{index:02d}",
                        f"--run_dir={os.path.join(folder, 'run')}", "--run_mode=flat", "--no_density", "--mp=1"],
                       stdout=log, stderr=subprocess.STDOUT, check=False)
    seconds = time.time() - start
    with open(os.path.join(folder, "drc.log")) as log:
        text = log.read()
    report = os.path.join(folder, "run", f"window_{top_name}_w{index:02d}_full.lyrdb")
    if "Total DRC Run time" not in text or not os.path.exists(report):
        return index, window, seconds, None, 0
    database = rdb.ReportDatabase()
    database.load(report)
    x1, y1, x2, y2 = window
    counted, cut = [], 0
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
            inside = ((x1 <= die.left or box.left >= x1 + MARGIN) and (x2 >= die.right or box.right <= x2 - MARGIN)
                      and (y1 <= die.bottom or box.bottom >= y1 + MARGIN) and (y2 >= die.top or box.top <= y2 - MARGIN))
            if inside:
                counted.append((rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
            else:
                cut += 1
    return index, window, seconds, counted, cut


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
    del layout
    os.makedirs(out_dir, exist_ok=True)
    start = time.time()
    results = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_window, gds, top_name, out_dir, i, w, die) for i, w in enumerate(windows)]
        for future in concurrent.futures.as_completed(futures):
            index, window, seconds, counted, cut = future.result()
            state = "FAILED TO RUN" if counted is None else f"{len(counted)} markers, {cut} on the cut"
            print(f"drc_windows: w{index:02d} ({window[0]:.1f}, {window[1]:.1f}; {window[2]:.1f}, {window[3]:.1f}) "
                  f"{seconds:.0f} s, {state}", flush=True)
            results.append((index, window, seconds, counted, cut))
    failed = [r for r in results if r[3] is None]
    markers = sorted({m for r in results if r[3] for m in r[3]})
    with open(os.path.join(out_dir, "markers.txt"), "w") as out:
        out.write(f"# {gds}, cell {top_name}: {len(windows)} windows, both decks, flat, no density\n")
        for index, window, seconds, counted, cut in sorted(results):
            out.write(f"w{index:02d} {window[0]:.3f} {window[1]:.3f} {window[2]:.3f} {window[3]:.3f} "
                      f"{seconds:.0f} s {'failed' if counted is None else len(counted)} markers, {cut} on the cut\n")
        for marker in markers:
            out.write("marker %s (%.3f, %.3f; %.3f, %.3f)\n" % marker)
    for marker in markers:
        print("drc_windows: marker %s (%.3f, %.3f; %.3f, %.3f)" % marker)
    verdict = "FAIL" if markers or failed else "pass"
    print(f"drc_windows: {verdict}: {len(windows)} windows, {len(failed)} failed to run, "
          f"{len(markers)} markers, {time.time() - start:.0f} s")
    sys.exit(1 if markers or failed else 0)


if __name__ == "__main__":
    main()
