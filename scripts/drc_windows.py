#!/usr/bin/env python3
"""Which DRC windows each sign-off draw judged, their union and the rest."""

import argparse
import json
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as kdb

# The sign-off deck splits the die into a grid of about 10 um and runs on a
# draw of its windows. The grid has ceil(die / 10 um) columns and rows of equal
# width, so a window is a little under 10 um on this die.
WINDOW_UM = 10.0
BOUNDARY_LAYER = 235

# Each window's GDS holds every shape that touches the window or a margin of
# about 0.6 um around it, long wires whole. Only shapes under 1 um are used to
# place it, and nearly all of them must lie within 1 um of the window.
SMALL_SHAPE_UM = 1.0
MARGIN_UM = 1.0
INSIDE_SHARE = 0.98
MIN_SHAPES = 100

# A marker on a window's edge can reach 0.03 um past it
MARKER_SLACK_UM = 0.05

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
MARKER = re.compile(r"^(\S+) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?) (-?\d+(?:\.\d+)?)$")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")


class InputError(Exception):
    pass


def read_window(path):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"{path}: cannot read GDS ({error})")
    if len(layout.top_cells()) != 1:
        raise InputError(f"{path}: expected one top cell")
    top = layout.top_cell()
    dbu = layout.dbu
    die = None
    centres = []
    for layer in layout.layer_indexes():
        boundary = layout.get_info(layer).layer == BOUNDARY_LAYER
        for shape in top.shapes(layer).each():
            box = shape.bbox().to_dtype(dbu)
            if boundary:
                die = box
            elif box.width() < SMALL_SHAPE_UM and box.height() < SMALL_SHAPE_UM:
                centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
    if die is None:
        raise InputError(f"{path}: no die boundary on layer {BOUNDARY_LAYER}")
    die = (die.left, die.bottom, die.right, die.top)
    return die, Grid(die).place(path, centres)


class Grid:
    def __init__(self, die):
        self.die = die
        width = die[2] - die[0]
        height = die[3] - die[1]
        self.columns = math.ceil(round(width / WINDOW_UM, 6))
        self.rows = math.ceil(round(height / WINDOW_UM, 6))
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    @property
    def count(self):
        return self.columns * self.rows

    def box(self, index):
        row, column = divmod(index, self.columns)
        x = self.die[0] + column * self.pitch_x
        y = self.die[1] + row * self.pitch_y
        return (x, y, x + self.pitch_x, y + self.pitch_y)

    def index_at(self, x, y):
        column = min(max(int((x - self.die[0]) // self.pitch_x), 0), self.columns - 1)
        row = min(max(int((y - self.die[1]) // self.pitch_y), 0), self.rows - 1)
        return row * self.columns + column

    def touches(self, box, indices):
        left, bottom, right, top = box
        corners = [(x, y) for x in (left - MARKER_SLACK_UM, right + MARKER_SLACK_UM)
                   for y in (bottom - MARKER_SLACK_UM, top + MARKER_SLACK_UM)]
        return any(self.index_at(x, y) in indices for x, y in corners)

    def place(self, path, centres):
        if len(centres) < MIN_SHAPES:
            raise InputError(f"{path}: only {len(centres)} small shapes, too few to place the window")
        counts = {}
        for x, y in centres:
            index = self.index_at(x, y)
            counts[index] = counts.get(index, 0) + 1
        index = max(counts, key=counts.get)
        left, bottom, right, top = self.box(index)
        inside = sum(1 for x, y in centres
                     if left - MARGIN_UM <= x <= right + MARGIN_UM and bottom - MARGIN_UM <= y <= top + MARGIN_UM)
        if inside < INSIDE_SHARE * len(centres):
            raise InputError(f"{path}: shapes spread over more than one window "
                             f"({inside} of {len(centres)} near window {index})")
        return index


def read_note(run_folder, unfinished):
    report = run_folder / "report.json"
    if not report.is_file():
        if unfinished:
            return None, None, "not run to its end"
        raise InputError(f"{report}: missing")
    try:
        drc = json.loads(report.read_text())["checks"]["drc"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{report}: no drc check ({error})")
    for note in drc.get("notes", []):
        found = NOTE.search(note)
        if found:
            return int(found.group(1)), int(found.group(2)), drc.get("status", "unknown")
    raise InputError(f"{report}: no note on the windows the deck ran on")


def read_markers(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    markers = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            found = MARKER.match(line.rstrip("\n"))
            if not found:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            x1, y1, x2, y2 = (float(value) for value in found.groups()[1:])
            markers.append((found.group(1), (x1, y1, x2, y2)))
    return markers


def deck_finished(folder, number):
    log = folder / f"window{number}.log"
    database = folder / f"window{number}.lyrdb"
    if not log.is_file() or "DECK FINISHED" not in log.read_text():
        return False
    if not database.is_file():
        raise InputError(f"{log}: finished but {database.name} is missing")
    try:
        ElementTree.parse(database)
    except ElementTree.ParseError as error:
        raise InputError(f"{database}: cannot parse ({error})")
    return True


def find_drc_folder(name):
    folder = Path(name)
    if not folder.is_dir():
        raise InputError(f"{folder}: no such folder")
    if (folder / "drc").is_dir():
        folder = folder / "drc"
    if folder.name != "drc":
        raise InputError(f"{folder}: not a sign-off run or its drc folder")
    return folder


def read_draw(argument, pool, unfinished):
    label, separator, name = argument.rpartition("=")
    folder = find_drc_folder(name)
    drawn, total, status = read_note(folder.parent, unfinished)
    windows = {}
    for path in folder.iterdir():
        found = WINDOW_FILE.match(path.name)
        if found:
            windows[int(found.group(1))] = path
    if drawn is None:
        drawn = len(windows)
    if not windows or len(windows) != drawn:
        raise InputError(f"{folder}: {len(windows)} window files, the report says {drawn}")
    if sorted(windows) != list(range(drawn)):
        raise InputError(f"{folder}: window files are not numbered 0 to {drawn - 1}")
    # A stopped run gave no verdict, so none of its windows was judged
    finished = set()
    if total is not None:
        finished = {number for number in windows if deck_finished(folder, number)}
    read = list(pool.map(read_window, [windows[number] for number in sorted(windows)]))
    dies = {die for die, _ in read}
    if len(dies) != 1:
        raise InputError(f"{folder}: windows disagree on the die")
    grid = Grid(dies.pop())
    if total is not None and grid.count != total:
        raise InputError(f"{folder}: a {grid.columns} x {grid.rows} grid, the report says {total} windows")
    placed = {}
    for number, (_, index) in zip(sorted(windows), read):
        if index in placed.values():
            raise InputError(f"{windows[number]}: window {index} is drawn twice")
        placed[number] = index
    judged = {placed[number] for number in finished}
    violations = folder / "violations.txt"
    markers = read_markers(violations) if total is not None or violations.is_file() else []
    stray = [marker for marker in markers if not grid.touches(marker[1], judged)]
    if finished == set(windows) and stray:
        rule, box = stray[0]
        raise InputError(f"{folder}: {len(stray)} markers outside the judged windows, first {rule} at {box_text(box)}")
    return {
        "label": label if separator else str(folder.parent),
        "folder": str(folder),
        "status": status,
        "grid": grid,
        "drawn": sorted(placed.values()),
        "judged": sorted(judged),
        "markers": len(markers),
    }


def read_earlier(name):
    try:
        earlier = json.loads(Path(name).read_text())
        grid = Grid(tuple(earlier["die_um"]))
        draws = [{key: draw[key] for key in ("label", "folder", "status", "drawn", "judged", "markers")}
                 for draw in earlier["draws"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{name}: cannot read earlier draws ({error})")
    for draw in draws:
        draw["grid"] = grid
    return draws


def ranges(indices):
    parts = []
    start = previous = None
    for index in sorted(indices):
        if previous is not None and index == previous + 1:
            previous = index
            continue
        if start is not None:
            parts.append(f"{start}" if start == previous else f"{start}-{previous}")
        start = previous = index
    if start is not None:
        parts.append(f"{start}" if start == previous else f"{start}-{previous}")
    return ", ".join(parts) if parts else "none"


def box_text(box):
    return " ".join(f"{value:8.3f}" for value in box)


def greedy_cover(draws, candidates, total):
    covered = set()
    order = []
    remaining = []

    # Draws already judged on this layout, and the default draw that the
    # sign-off run makes anyway, are taken first
    labels = {draw["label"] for draw in draws}
    offered = draws + [draw for draw in candidates if draw["label"] not in labels]
    for draw in offered:
        if draw["judged"] or draw["label"] == "default":
            order.append((draw, len(set(draw["drawn"]) - covered)))
            covered |= set(draw["drawn"])
        else:
            remaining.append(draw)
    fixed = [draw for draw, _ in order]

    while remaining and len(covered) < total:
        best = max(remaining, key=lambda draw: len(set(draw["drawn"]) - covered))
        gain = set(best["drawn"]) - covered
        if not gain:
            break
        order.append((best, len(gain)))
        covered |= gain
        remaining.remove(best)

    # Drop a chosen draw whose windows the others all reach, latest first
    chosen = [draw for draw, _ in order]
    for draw in reversed(list(chosen)):
        if any(draw is other for other in fixed):
            continue
        others = set().union(*(set(other["drawn"]) for other in chosen if other is not draw))
        if others >= covered:
            chosen.remove(draw)
    order = []
    reached = set()
    for draw in chosen:
        order.append((draw, len(set(draw["drawn"]) - reached)))
        reached |= set(draw["drawn"])
    return order, covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="*", metavar="[LABEL=]FOLDER",
                        help="sign-off output folder of a drc run, or its drc folder, with the seed as LABEL")
    parser.add_argument("--brief", action="store_true", help="leave out the list of windows of each draw")
    parser.add_argument("--complete", action="store_true", help="fail unless every window was judged and every draw passed")
    parser.add_argument("--passed", action="store_true", help="fail unless every draw passed")
    parser.add_argument("--cover", action="store_true",
                        help="choose draws that reach every window: those judged here and the default first, "
                             "then greedily from those only cut and the candidates")
    parser.add_argument("--unfinished", action="store_true",
                        help="accept runs stopped before their report, whose windows were cut but not judged")
    parser.add_argument("--earlier", action="append", default=[], metavar="JSON",
                        help="add the draws of an earlier --json, as they were")
    parser.add_argument("--candidates", action="append", default=[], metavar="JSON",
                        help="draws of an earlier --json, perhaps of another layout, offered to --cover and not counted")
    parser.add_argument("--json", help="write the draws and the union to this file")
    parser.add_argument("--expect", help="compare each draw with the one of the same label in this file from --json")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        expected = {}
        if arguments.expect:
            try:
                earlier = json.loads(Path(arguments.expect).read_text())["draws"]
            except (OSError, ValueError, KeyError) as error:
                raise InputError(f"{arguments.expect}: cannot read earlier draws ({error})")
            expected = {draw["label"]: draw["drawn"] for draw in earlier}
        draws = []
        for name in arguments.earlier:
            draws += read_earlier(name)
        with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
            draws += [read_draw(name, pool, arguments.unfinished) for name in arguments.folders]
        candidates = []
        for name in arguments.candidates:
            candidates += read_earlier(name)
        for draw in candidates:
            draw["judged"] = []
        if not draws and not candidates:
            raise InputError("no draws given")
        grids = {(draw["grid"].die, draw["grid"].count) for draw in draws + candidates}
        if len(grids) != 1:
            raise InputError("the draws come from dies of different size")
    except InputError as error:
        print(f"drc_windows: error: {error}", file=sys.stderr)
        return 2

    grid = (draws + candidates)[0]["grid"]
    print(f"die {box_text(grid.die)} um: {grid.columns} x {grid.rows} = {grid.count} windows "
          f"of {grid.pitch_x:.3f} x {grid.pitch_y:.3f} um, index = row * {grid.columns} + column from the lower left")

    union = set()
    for draw in draws:
        judged = set(draw["judged"])
        union |= judged
        cut = len(draw["drawn"]) - len(judged)
        state = f"{len(judged)} judged" + (f", {cut} cut but not judged" if cut else "")
        print(f"\ndraw {draw['label']} in {draw['folder']}: {len(draw['drawn'])} windows, {state}, "
              f"drc {draw['status']}, {draw['markers']} markers")
        if draw["label"] in expected:
            differ = len(set(draw["drawn"]) ^ set(expected[draw["label"]]))
            print(f"  {'same windows as' if not differ else f'{differ} windows differ from'} "
                  f"draw {draw['label']} in {arguments.expect}")
        if not arguments.brief:
            print(f"  {'window':>6} {'column':>6} {'row':>4}  box (um)")
            for index in draw["drawn"]:
                mark = "" if index in judged else "  not judged"
                column, row = index % grid.columns, index // grid.columns
                print(f"  {index:6d} {column:6d} {row:4d}  {box_text(grid.box(index))}{mark}")

    never = sorted(set(range(grid.count)) - union)
    print(f"\nunion: {len(union)} of {grid.count} windows judged by {len(draws)} draws")
    print(f"  {ranges(union)}")
    print(f"never judged: {len(never)}")
    print(f"  {ranges(never)}")

    if arguments.cover:
        order, covered = greedy_cover(draws, candidates, grid.count)
        print(f"\ncover: {len(order)} draws reach {len(covered)} of {grid.count} windows")
        for draw, gain in order:
            source = "candidate" if any(draw is other for other in candidates) else "judged" if draw["judged"] else "cut"
            print(f"  {draw['label']:>10}  +{gain:<3} {source}")
        beyond = sorted(set(range(grid.count)) - covered)
        if beyond:
            print(f"  no draw given reaches {len(beyond)} windows: {ranges(beyond)}")

    if arguments.json:
        result = {
            "die_um": grid.die,
            "columns": grid.columns,
            "rows": grid.rows,
            "generator": "scripts/drc_windows.py",
            "draws": [{key: draw[key] for key in ("label", "folder", "status", "drawn", "judged", "markers")}
                      for draw in draws],
            "union": sorted(union),
            "never_judged": never,
        }
        Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")

    failed = [draw["label"] for draw in draws if draw["status"] != "pass"]
    if arguments.passed and failed:
        print(f"drc_windows: drc did not pass in draws {', '.join(failed)}", file=sys.stderr)
        return 1
    if arguments.complete and (never or failed):
        if never:
            print(f"drc_windows: {len(never)} windows were never judged", file=sys.stderr)
        if failed:
            print(f"drc_windows: drc did not pass in draws {', '.join(failed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
