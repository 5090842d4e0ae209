#!/usr/bin/env python3
"""Find which DRC windows each sign-off seed draws, by cutting alone, and choose seeds that reach
given windows."""
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import klayout.db as db  # noqa: E402
from drc_windows import PlaceError, layer_one_cell, window_place  # noqa: E402
from lefdef import component_box, core_box, def_units, io_pin_shapes, is_physical, read_def, read_library  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
GDS_END = b"\x00\x04\x04\x00"
RUNNING = set()
DEFAULT = -1


def seed_name(seed):
    return "default" if seed == DEFAULT else str(seed)


class ProbeError(Exception):
    pass


def locate(paths, args):
    """Place each window, and name those that layer 1 alone would put elsewhere."""
    cells, others = [], []
    for path in paths:
        try:
            cell = window_place(str(path), args.grid[0], args.grid[1], args.die[0], args.die[1])
        except PlaceError as error:
            raise ProbeError(str(error)) from error
        other = layer_one_cell(str(path), args.grid[0], args.grid[1], args.die[0], args.die[1])
        if other != cell:
            others.append(f"{Path(path).name} at {cell[0]},{cell[1]}, layer 1 "
                          f"{'has none' if other is None else f'at {other[0]},{other[1]}'}")
        cells.append(cell)
    return cells, others


def parse_cell(text):
    match = re.fullmatch(r"(\d+),(\d+)", text)
    if not match:
        raise SystemExit(f"drc seed search: {text!r} is not a window as column,row")
    return int(match.group(1)), int(match.group(2))


def parse_seeds(texts):
    seeds = []
    for text in texts:
        if text == "default":
            seeds.append(DEFAULT)
            continue
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", text)
        if not match:
            raise SystemExit(f"drc seed search: {text!r} is not a seed or a range of seeds")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        seeds.extend(range(first, last + 1))
    return seeds


def format_cells(cells):
    return " ".join(f"{column},{row}" for column, row in sorted(cells, key=lambda cell: (cell[1], cell[0])))


def read_listing(path):
    draws = {}
    if not os.path.exists(path):
        return draws
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            match = re.fullmatch(r"seed (\d+|default):((?: \d+,\d+)+)", line.rstrip("\n"))
            if not match:
                raise SystemExit(f"drc seed search: unparsed line {number} in {path}: {line.strip()}")
            seed = DEFAULT if match.group(1) == "default" else int(match.group(1))
            if seed in draws:
                raise SystemExit(f"drc seed search: seed {seed} twice in {path}")
            draws[seed] = {parse_cell(text) for text in match.group(2).split()}
    return draws


def gds_complete(path, sizes):
    """A window's GDS is taken as written once it ends in the ENDLIB record and its size has not
    changed since the previous poll."""
    try:
        size = path.stat().st_size
    except FileNotFoundError:
        return False
    previous = sizes.get(path)
    sizes[path] = size
    if size < len(GDS_END) or size != previous:
        return False
    with open(path, "rb") as stream:
        stream.seek(-len(GDS_END), os.SEEK_END)
        return stream.read() == GDS_END


def descendants(pid):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            fields = Path(f"/proc/{entry}/stat").read_text().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    found, stack = [], [pid]
    while stack:
        for child in children.get(stack.pop(), []):
            found.append(child)
            stack.append(child)
    return found


def stop_run(process):
    """Stop the run's process group, and any child that left the group."""
    if process.poll() is not None:
        return
    strays = descendants(process.pid)
    for sig in (signal.SIGTERM, signal.SIGKILL):
        try:
            os.killpg(process.pid, sig)
        except ProcessLookupError:
            pass
        for pid in strays:
            try:
                os.kill(pid, sig)
            except ProcessLookupError:
                pass
        try:
            process.wait(timeout=15)
            strays = [pid for pid in strays if os.path.exists(f"/proc/{pid}")]
            if not strays:
                return
        except subprocess.TimeoutExpired:
            continue
    process.wait()


def probe(seed, args):
    out = Path(args.work) / f"seed-{seed_name(seed)}"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    command = ["signoff", "run", args.config, "--only", "drc", "-j", str(args.threads),
               "--out", str(out), "-D", f"layout={args.layout}"]
    if seed != DEFAULT:
        command[5:5] = ["--seed", str(seed)]
    log = open(out.parent / f"seed-{seed_name(seed)}.log", "w")
    start = time.monotonic()
    process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                               stdin=subprocess.DEVNULL, start_new_session=True)
    RUNNING.add(process)
    sizes = {}
    try:
        while True:
            time.sleep(args.poll)
            paths = sorted((out / "drc").glob("window*.gds"))
            done = [path for path in paths if gds_complete(path, sizes)]
            if len(paths) > args.windows:
                raise ProbeError(f"cut {len(paths)} windows, more than {args.windows}")
            if len(done) == args.windows:
                # the cutting is over once one more poll finds no further window
                time.sleep(args.poll)
                extra = len(list((out / "drc").glob("window*.gds"))) - args.windows
                if extra:
                    raise ProbeError(f"cut {args.windows + extra} windows, more than {args.windows}")
                break
            if process.poll() is not None:
                raise ProbeError(f"the run ended (exit {process.returncode}) after cutting "
                                 f"{len(done)} complete windows of {args.windows}")
            if time.monotonic() - start > args.timeout:
                raise ProbeError(f"timed out after {args.timeout} s with {len(done)} complete windows "
                                 f"of {args.windows}")
    finally:
        stop_run(process)
        RUNNING.discard(process)
        log.close()
    seconds = time.monotonic() - start
    try:
        cells, others = locate(done, args)
    except RuntimeError as error:
        raise ProbeError(f"a window cannot be read: {error}")
    if len(set(cells)) != len(cells):
        raise ProbeError(f"two windows fall in one cell of the {args.grid[0]} x {args.grid[1]} grid")
    if not args.keep:
        shutil.rmtree(out)
    return set(cells), seconds, others


def search(args):
    seeds = parse_seeds(args.seeds)
    draws = read_listing(args.listing)
    pending = [seed for seed in seeds if seed not in draws]
    print(f"drc seed search: {len(seeds) - len(pending)} seeds already listed, {len(pending)} to probe",
          flush=True)
    lock = threading.Lock()
    failures = []
    deadline = time.time() + args.budget if args.budget else None

    # on an interrupt the probes under way are stopped, and a stopped probe lists nothing
    def interrupt(number, frame):
        failures.append("interrupted")
        for process in list(RUNNING):
            stop_run(process)

    signal.signal(signal.SIGTERM, interrupt)
    signal.signal(signal.SIGINT, interrupt)

    def worker():
        while True:
            with lock:
                if failures or not pending:
                    return
                if deadline and time.time() > deadline:
                    return
                seed = pending.pop(0)
            try:
                cells, seconds, others = probe(seed, args)
            except ProbeError as error:
                with lock:
                    failures.append(seed)
                    print(f"seed {seed_name(seed)}: FAIL, {error}", flush=True)
                return
            with lock:
                with open(args.listing, "a") as listing:
                    listing.write(f"seed {seed_name(seed)}: {format_cells(cells)}\n")
                print(f"seed {seed_name(seed)}: {len(cells)} windows in {seconds:.0f} s", flush=True)
                for other in others:
                    print(f"seed {seed_name(seed)}: {other}", flush=True)

    workers = [threading.Thread(target=worker) for _ in range(args.parallel)]
    for thread in workers:
        thread.start()
    for thread in workers:
        thread.join()
    if failures:
        print(f"drc seed search: stopped ({', '.join(str(item) for item in failures)}), "
              f"nothing listed for a failed probe", file=sys.stderr)
        return 1
    if pending:
        print(f"drc seed search: time budget spent, {len(pending)} seeds not probed "
              f"(first {pending[0]})", flush=True)
    return 0


def place(args):
    """Place the windows that one run folder holds, and fail on fewer than the draw."""
    paths = sorted(Path(args.folder).glob("window*.gds"))
    if len(paths) != args.windows:
        print(f"drc seed search: {args.folder} holds {len(paths)} windows, not {args.windows}", file=sys.stderr)
        return 1
    try:
        cells, others = locate(paths, args)
    except ProbeError as error:
        print(f"drc seed search: {error}", file=sys.stderr)
        return 1
    for other in others:
        print(other, file=sys.stderr)
    if len(set(cells)) != len(cells):
        print(f"drc seed search: two windows of {args.folder} fall in one cell", file=sys.stderr)
        return 1
    print(format_cells(cells))
    return 0


def smallest_cover(draws, targets, bound, steps=2_000_000):
    """Branch and bound over the window with the fewest seeds that draw it. Returns a cover of
    fewer than bound seeds if one exists, [] if none does, and None if the steps ran out."""
    drawn_by = {cell: [seed for seed in sorted(draws) if cell in draws[seed]] for cell in targets}
    widest = max((len(draws[seed] & targets) for seed in draws), default=1)
    best = []
    budget = [steps]

    def branch(uncovered, picked):
        nonlocal bound, best
        budget[0] -= 1
        if budget[0] < 0:
            raise TimeoutError
        if not uncovered:
            bound, best = len(picked), list(picked)
            return
        if len(picked) + -(-len(uncovered) // widest) >= bound:
            return
        cell = min(uncovered, key=lambda cell: (len(drawn_by[cell]), cell))
        for seed in sorted(drawn_by[cell], key=lambda seed: -len(draws[seed] & uncovered)):
            picked.append(seed)
            branch(uncovered - draws[seed], picked)
            picked.pop()

    try:
        branch(frozenset(targets), [])
    except TimeoutError:
        return None
    return best


def target_windows(args, draws):
    """The given windows, or every window that the seeds judged before did not draw."""
    given = {parse_cell(text) for text in args.targets} if args.targets else None
    earlier = parse_seeds(args.judged) if args.judged else []
    missing = [seed_name(seed) for seed in earlier if seed not in draws]
    if missing:
        raise SystemExit(f"drc seed search: judged seeds not in {args.listing}: {' '.join(missing)}")
    if not earlier:
        if given is None:
            raise SystemExit("drc seed search: give --targets or --judged")
        return given, given, earlier, set()
    columns, rows = args.grid
    judged_before = set().union(*(draws[seed] for seed in earlier))
    targets = {(column, row) for column in range(columns) for row in range(rows)} - judged_before
    return targets, given, earlier, judged_before


def choose(args):
    draws = read_listing(args.listing)
    if not draws:
        raise SystemExit(f"drc seed search: no seed listed in {args.listing}")
    targets, given, earlier, judged_before = target_windows(args, draws)
    candidates = {seed: cells for seed, cells in draws.items() if seed not in earlier and seed != DEFAULT}
    reachable = set().union(*candidates.values()) & targets if candidates else set()

    # The choice is greedy, so that the first seeds of the list reach the most windows when not
    # all of them can be run. A tie goes to the lower seed.
    uncovered = set(reachable)
    chosen = []
    while uncovered:
        seed = max(sorted(candidates), key=lambda seed: len(candidates[seed] & uncovered))
        chosen.append((seed, candidates[seed] & uncovered))
        uncovered -= candidates[seed]
    fewest = smallest_cover(candidates, reachable, len(chosen))
    unreached = targets - reachable
    names = sorted(candidates)

    with open(args.out, "w") as report:
        if earlier:
            report.write(f"judged before: {len(earlier)} draws ({' '.join(seed_name(seed) for seed in earlier)}), "
                         f"{len(judged_before)} windows\n")
            report.write(f"not judged before: {format_cells(targets)}\n")
            if given is not None:
                report.write(f"given targets judged before after all: {format_cells(given - targets) or 'none'}\n")
                report.write(f"not judged before and not among the given targets: "
                             f"{format_cells(targets - given) or 'none'}\n")
        report.write(f"seeds searched: {len(names)} ({seed_name(names[0])} to {seed_name(names[-1])})\n")
        report.write(f"target windows: {len(targets)}, drawn by a searched seed: {len(reachable)}, "
                     f"by none: {len(unreached)}\n")
        report.write(f"chosen seeds: {' '.join(seed_name(seed) for seed, _ in chosen)}\n")
        if fewest is None:
            report.write("fewest possible: not proven, the search ran out of steps\n")
        elif fewest:
            report.write(f"fewer seeds reach the same windows: {' '.join(seed_name(seed) for seed in sorted(fewest))}\n")
        else:
            report.write("fewest possible: yes\n")
        for seed, cells in chosen:
            report.write(f"  seed {seed_name(seed)}: {format_cells(cells)}\n")
        report.write(f"drawn by no searched seed: {format_cells(unreached) or 'none'}\n")
    print(open(args.out).read(), end="")
    return 0


def judged(args):
    """Hold each full run's windows to the probe of its seed, and tally the targets it judged."""
    draws = read_listing(args.listing)
    targets, _, earlier, _ = target_windows(args, draws)
    searched = set().union(*(cells for seed, cells in draws.items() if seed not in earlier)) & targets
    reached = {}
    problems = []
    lines = []
    for given in args.runs:
        # SEED=FOLDER names the seed of a run whose folder does not, such as a whole
        # sign-off run's default draw
        named = re.fullmatch(r"(default|\d+)=(.+)", given)
        folder = named.group(2) if named else given
        run = Path(folder).resolve().parent
        if named:
            seed = DEFAULT if named.group(1) == "default" else int(named.group(1))
        else:
            match = re.search(r"seed-(\d+)$", run.name)
            if not match:
                raise SystemExit(f"drc seed search: no seed in the name of {run}")
            seed = int(match.group(1))
        paths = sorted(Path(folder).glob("window*.gds"))
        try:
            placed, others = locate(paths, args)
        except ProbeError as error:
            placed, others = [], []
            problems.append(f"seed {seed_name(seed)}: {error}")
        cells = set(placed)
        if len(paths) != args.windows or len(cells) != len(paths):
            problems.append(f"seed {seed_name(seed)}: {len(paths)} windows in {len(cells)} cells")
        if seed not in draws:
            against_probe = "not probed"
        elif draws[seed] == cells:
            against_probe = "same as probe"
        else:
            against_probe = "differs from probe"
            problems.append(f"seed {seed_name(seed)}: windows differ from its probe")
        try:
            check = json.load(open(run / "report.json"))["checks"]["drc"]
            status = check["status"]
            items = ", ".join(f"{item['name']} {item['status']}" for item in check["items"])
        except (OSError, ValueError, KeyError) as error:
            status, items = "no verdict", f"report unreadable: {error}"
        if status != "pass":
            problems.append(f"seed {seed_name(seed)}: drc {status}")
        for cell in cells & targets:
            reached.setdefault(cell, []).append(seed)
        lines.append(f"seed {seed_name(seed)}: drc {status} ({items}); {against_probe}; targets judged: "
                     f"{format_cells(cells & targets) or 'none'}")
        lines.extend(f"  {other}" for other in others)

    drawn_not_run = searched - set(reached)
    never = targets - searched - set(reached)
    total = args.grid[0] * args.grid[1]
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
        report.write(f"targets judged by these runs: {len(reached)} of {len(targets)}\n")
        report.write(f"with the {total - len(targets)} windows that the earlier draws judged: "
                     f"{total - len(targets) + len(reached)} of {total}\n")
        report.write(f"drawn by a searched seed, not run in full: {format_cells(drawn_not_run) or 'none'}\n")
        report.write(f"drawn by no searched seed: {format_cells(never) or 'none'}\n")
        for problem in problems:
            report.write(f"problem: {problem}\n")
    print(open(args.out).read(), end="")
    return 1 if problems else 0


def holds(args):
    """What the layout holds in each given window: macros, logic and physical cells, and pins."""
    library = read_library(args.lef, def_units(args.def_file))
    design = read_def(args.def_file)
    units = design.units
    columns, rows = args.grid
    step_x, step_y = args.die[0] / columns * units, args.die[1] / rows * units
    cells = sorted({parse_cell(text) for text in args.cells}, key=lambda cell: (cell[1], cell[0]))
    boxes = {cell: (cell[0] * step_x, cell[1] * step_y, (cell[0] + 1) * step_x, (cell[1] + 1) * step_y)
             for cell in cells}
    found = {cell: {"macros": set(), "logic": 0, "physical": 0, "area": 0.0, "pins": []} for cell in cells}

    def overlap(first, second):
        width = min(first[2], second[2]) - max(first[0], second[0])
        height = min(first[3], second[3]) - max(first[1], second[1])
        return width * height if width > 0 and height > 0 else 0.0

    for name, component in design.components.items():
        box = component_box(design, library, name)
        if box is None:
            continue
        master = library.master(component["master"], name)
        for cell in cells:
            area = overlap(box, boxes[cell])
            if not area:
                continue
            if master["class"] == "BLOCK":
                found[cell]["macros"].add(name)
            elif is_physical(master):
                found[cell]["physical"] += 1
            else:
                found[cell]["logic"] += 1
            found[cell]["area"] += area
    for name in design.pins:
        for shape in io_pin_shapes(design, library, name):
            for cell in cells:
                if overlap(shape[1:], boxes[cell]) and name not in found[cell]["pins"]:
                    found[cell]["pins"].append(name)
    core = core_box(design, library)

    with open(args.out, "w") as report:
        report.write("window  x (um)            y (um)           core %  placed %  macros  logic  physical  pins\n")
        for cell in cells:
            box, item = boxes[cell], found[cell]
            window_area = step_x * step_y
            pins = item["pins"]
            shown = ", ".join(pins[:4]) + (f" and {len(pins) - 4} more" if len(pins) > 4 else "")
            report.write(f"{cell[0]},{cell[1]:<5} {box[0] / units:7.2f} to {box[2] / units:7.2f}  "
                         f"{box[1] / units:6.2f} to {box[3] / units:6.2f}  "
                         f"{100 * overlap(core, box) / window_area:5.0f}  {100 * item['area'] / window_area:7.0f}  "
                         f"{len(item['macros']):6d}  {item['logic']:5d}  {item['physical']:8d}  "
                         f"{len(pins)}{': ' + shown if pins else ''}\n")
            if item["macros"]:
                report.write(f"        macros: {', '.join(sorted(item['macros']))}\n")
    print(open(args.out).read(), end="")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    def grid_options(sub):
        sub.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
        sub.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
        sub.add_argument("--windows", type=int, default=40, help="windows that a draw cuts")

    sub = commands.add_parser("search", help="probe seeds and list the windows each draws")
    grid_options(sub)
    sub.add_argument("--config", required=True)
    sub.add_argument("--layout", required=True, help="folder of the layout's DEF and GDS")
    sub.add_argument("--seeds", nargs="+", required=True, help="seeds or ranges such as 22-200")
    sub.add_argument("--work", required=True, help="folder for the probes' runs")
    sub.add_argument("--listing", required=True)
    sub.add_argument("--parallel", type=int, default=2)
    sub.add_argument("--threads", type=int, default=2, help="threads of each probe")
    sub.add_argument("--poll", type=float, default=5.0, help="seconds between looks at the windows")
    sub.add_argument("--timeout", type=float, default=900.0, help="seconds a probe may take")
    sub.add_argument("--budget", type=float, default=0.0, help="seconds after which no probe is started")
    sub.add_argument("--keep", action="store_true", help="keep each probe's run folder")
    sub.set_defaults(run=search)

    sub = commands.add_parser("place", help="place the windows of one drc folder")
    grid_options(sub)
    sub.add_argument("folder")
    sub.set_defaults(run=place)

    sub = commands.add_parser("choose", help="the fewest seeds that reach the reachable targets")
    sub.add_argument("--listing", required=True)
    sub.add_argument("--targets", nargs="+", help="windows as column,row")
    sub.add_argument("--judged", nargs="+", help="seeds judged in full before; the windows they did not draw are the targets")
    sub.add_argument("--grid", nargs=2, type=int, default=(18, 11), metavar=("COLUMNS", "ROWS"))
    sub.add_argument("--out", required=True)
    sub.set_defaults(run=choose)

    sub = commands.add_parser("judged", help="targets judged by full runs, each held to its probe")
    grid_options(sub)
    sub.add_argument("runs", nargs="+", help="drc folders of full runs, in folders named after their seed, "
                     "or SEED=FOLDER where the folder is not (SEED a number or default)")
    sub.add_argument("--listing", required=True)
    sub.add_argument("--targets", nargs="+", help="windows as column,row")
    sub.add_argument("--judged", nargs="+", help="seeds judged in full before; the windows they did not draw are the targets")
    sub.add_argument("--out", required=True)
    sub.set_defaults(run=judged)

    sub = commands.add_parser("holds", help="macros, cells and pins of the layout in given windows")
    sub.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    sub.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    sub.add_argument("--def", dest="def_file", required=True)
    sub.add_argument("--lef", nargs="+", required=True)
    sub.add_argument("--cells", nargs="+", required=True, help="windows as column,row")
    sub.add_argument("--out", required=True)
    sub.set_defaults(run=holds)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
