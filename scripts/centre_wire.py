import argparse
import collections
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--window", nargs=4, type=float, default=[1100, 600, 1500, 1000], metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--report")
parser.add_argument("--cells", metavar="PREFIX", help="count the cells under an instance prefix by group instead")
args = parser.parse_args()

lines = []


def say(text=""):
    print(text)
    lines.append(text)


def stop(message):
    say(f"FAIL {message}")
    say("centre-wire: FAIL")
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")
    sys.exit(1)


if not os.path.isfile(args.odb):
    stop(f"no database {args.odb}")
db = odb.dbDatabase.create()
db = odb.read_db(db, args.odb)
if db is None or db.getChip() is None:
    stop(f"{args.odb} could not be read")
block = db.getChip().getBlock()
tech = db.getTech()
units = block.getDbUnitsPerMicron()
x_low, y_low, x_high, y_high = (round(value * units) for value in args.window)
if x_high <= x_low or y_high <= y_low:
    stop(f"window {' '.join(f'{value:g}' for value in args.window)} um has no area")

# group of each RTL name stem, first match wins
GROUPS = [
    ("work-matrix reads", r"u_chol_solve/(ent_re|ent_im|ent_word|diag|post_held|port_\w+|fw_pick|bk_pick|fc_[ab]_pick|sq_pick_entry"
                          r"|cs_pick_entry|post_pick_early|post_(even|odd|flip)_early|held_(even|odd)|(even|odd)_word|post_diag_early"
                          r"|fc_fixed|fc_[xy]|fc_run_start)$"),
    ("work-matrix writes", r"u_chol_solve/(post_pick|post_diag|post_re|post_im|post_(even|odd)_(pick|re|im)|post_flip|su_column_pick|arrive_\w+"
                           r"|norm_set|bank_word|g_post\..*)$"),
    ("lane operand muxes", r"(u_chol_solve/)?(sol[01]_\w+|l[01]_\w+|lane[01]_\w+|ft_\w+|cr_x|rs_x|crit_fifo|rest_fifo"
                           r"|pd_value|col_ivm|col_scale|upd_\w+|u_lane_mux/.*)$"),
    ("solve vectors", r"u_chol_solve/(y_re|y_im|y_ok|z_re|z_im|a_hold|a_ok|s_init|y_best|y_best_next|yp_\w+|acc_\w+"
                      r"|g_acc\..*|power\w*|pair_\w+|u_power_add/.*)$"),
    ("solver arithmetic", r"u_chol_solve/(u_scale|u_square|u_pivot)/.*|u_chol_solve/(su_y|su_x|sq_operand|sq_result"
                          r"|col_rsm|rec_s5_\w+)$"),
    ("scan", r"(^|/)(scan_\w+|test_mode)$"),
    ("clock", r"(^|/)(clk|gclk|\w*clknet\w*|pclk)(_\d+)?$"),
]
GROUP_NAMES = [name for name, _ in GROUPS] + ["other"]
COMPILED = [(name, re.compile(pattern)) for name, pattern in GROUPS]

ANONYMOUS = re.compile(r"(^|/)(net\d+|_\d+_|split\d+|rebuffer\d+|wire\d+|max_length\d+|place\d+)$")
SEQUENTIAL = re.compile(r"__(s?e?df\w*|dl\w*)$")
REPEATER = re.compile(r"__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)\w*$")


def stem(name):
    return re.sub(r"\[\d+\]", "", name.replace("\\", ""))


def group_of(stem_name):
    for name, pattern in COMPILED:
        if pattern.search(stem_name):
            return name
    return "other"


def anonymous(net):
    return ANONYMOUS.search(net.getName().replace("\\", "")) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def inputs(inst):
    nets = []
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getMTerm().getName() not in ("SCD", "SCE"):
            nets.append(iterm.getNet())
    return nets


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


# a repeater's output is the same signal as its input
def source(net):
    for _ in range(40):
        if not anonymous(net):
            return net
        cell = driver(net)
        if cell is None or not REPEATER.search(cell.getMaster().getName()):
            return net
        feed = inputs(cell)
        if len(feed) != 1:
            return net
        net = feed[0]
    return net


# named nets nearest to a logic net, through combinational cells
def nearest(net, backward, depth=8):
    front = [net]
    seen = {net.getId()}
    for level in range(1, depth + 1):
        found = collections.Counter()
        following = []
        for current in front:
            candidates = []
            if backward:
                cell = driver(current)
                if cell is None or SEQUENTIAL.search(cell.getMaster().getName()):
                    continue
                candidates = [source(feed) for feed in inputs(cell)]
            else:
                for iterm in current.getITerms():
                    if iterm.isInputSignal():
                        candidates += outputs(iterm.getInst())
            for candidate in candidates:
                if candidate.getId() in seen:
                    continue
                seen.add(candidate.getId())
                if not anonymous(candidate):
                    found[stem(candidate.getName())] += 1
                elif driver(candidate) is not None and not SEQUENTIAL.search(driver(candidate).getMaster().getName()):
                    following.append(candidate)
        if found:
            return level, found
        front = following[:400]
    return None, collections.Counter()


def classify(net):
    if net.getSigType() == "CLOCK":
        return "clock"
    root = source(net)
    if not anonymous(root):
        return group_of(stem(root.getName()))
    # the last levels before a lane operand port count as the operand mux
    level, ahead = nearest(root, False, 2)
    if ahead and all(group_of(name) == "lane operand muxes" for name in ahead):
        return "lane operand muxes"
    level, behind = nearest(root, True)
    votes = collections.Counter()
    for name, count in behind.items():
        votes[group_of(name)] += count
    if not votes:
        return "other"
    best = max(votes.values())
    return next(name for name in GROUP_NAMES if votes[name] == best)


# cells by the group of the net they drive, a flop by its own name
if args.cells:
    counts = collections.Counter()
    areas = collections.Counter()
    stems_of = collections.defaultdict(collections.Counter)
    for inst in block.getInsts():
        if not inst.getName().startswith(args.cells):
            continue
        master = inst.getMaster()
        if master.isBlock() or master.isEndCap() or master.isFiller():
            continue
        driven = outputs(inst)
        if not driven:
            continue
        group = classify(driven[0])
        root = source(driven[0])
        label = stem(root.getName()).replace("u_chol_solve/", "") if not anonymous(root) else "(logic)"
        counts[group] += 1
        areas[group] += master.getWidth() * master.getHeight()
        stems_of[group][label] += 1
    if not counts:
        stop(f"no cells under {args.cells}")
    say(f"centre-wire: cells under {args.cells} in {args.odb}")
    say(f"{'group':<20} {'cells':>7} {'area (um2)':>11}  largest named stems")
    for group in GROUP_NAMES:
        if counts[group]:
            largest = ", ".join(f"{name} {count}" for name, count in stems_of[group].most_common(4))
            say(f"{group:<20} {counts[group]:>7} {areas[group] / units / units:>11.0f}  {largest}")
    say(f"{'total':<20} {sum(counts.values()):>7} {sum(areas.values()) / units / units:>11.0f}")
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")
    sys.exit(0)

# guide length: centre to centre of its end gcells, clipped to the window
grid = block.getGCellGrid()
if grid is None:
    stop(f"{args.odb} has no gcell grid, so no global route")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
die = block.getDieArea()
gcell = grid_x[1] - grid_x[0]
half = gcell // 2

total_wire = 0
window_wire = collections.Counter()
window_nets = collections.Counter()
stems = collections.defaultdict(collections.Counter)
layer_wire = collections.Counter()
guided = 0

# wire per gcell, for the densest window
density = [[0] * len(grid_y) for _ in grid_x]


def spread(x0, y0, x1, y1):
    first_x, last_x = min(x0 // gcell, len(grid_x) - 1), min(x1 // gcell, len(grid_x) - 1)
    first_y, last_y = min(y0 // gcell, len(grid_y) - 1), min(y1 // gcell, len(grid_y) - 1)
    if last_x > first_x:
        for i in range(first_x, last_x + 1):
            density[i][first_y] += half if i in (first_x, last_x) else gcell
    elif last_y > first_y:
        for j in range(first_y, last_y + 1):
            density[first_x][j] += half if j in (first_y, last_y) else gcell

for net in block.getNets():
    guides = net.getGuides()
    if guides:
        guided += 1
    inside = 0
    for guide in guides:
        box = guide.getBox()
        x0, x1 = box.xMin() + half, box.xMax() - half
        y0, y1 = box.yMin() + half, box.yMax() - half
        total_wire += max(x1 - x0, y1 - y0)
        spread(x0, y0, x1, y1)
        if x1 - x0 >= y1 - y0:
            if not y_low <= y0 <= y_high:
                continue
            start, end = max(x0, x_low), min(x1, x_high)
        else:
            if not x_low <= x0 <= x_high:
                continue
            start, end = max(y0, y_low), min(y1, y_high)
        if end > start:
            inside += end - start
            layer_wire[guide.getLayer().getName()] += end - start
    if inside:
        group = classify(net)
        window_wire[group] += inside
        window_nets[group] += 1
        root = source(net)
        if not anonymous(root):
            stems[group][stem(root.getName()).replace("u_chol_solve/", "")] += inside
if guided == 0:
    stop(f"{args.odb} holds no route guides")
in_window = sum(window_wire.values())
if in_window == 0:
    stop(f"no global-route wire in window {' '.join(f'{value:g}' for value in args.window)} um")

say(f"centre-wire: {args.odb}")
say(f"window x {args.window[0]:g} to {args.window[2]:g} um, y {args.window[1]:g} to {args.window[3]:g} um, "
    f"gcell {gcell / units:g} um")
say(f"global-route wire: {total_wire / units / 1e6:.3f} m over {guided} nets, {in_window / units / 1e6:.4f} m in the window")
say()
say(f"{'group':<20} {'wire (um)':>10} {'share':>6} {'nets':>6}  largest named stems")
for group in GROUP_NAMES:
    if not window_wire[group]:
        continue
    largest = ", ".join(name for name, _ in stems[group].most_common(3))
    say(f"{group:<20} {window_wire[group] / units:>10.0f} {100 * window_wire[group] / in_window:>5.1f}% "
        f"{window_nets[group]:>6}  {largest}")
say(f"{'total':<20} {in_window / units:>10.0f} {100.0:>5.1f}% {sum(window_nets.values()):>6}")

# densest window of the same size, in steps of one gcell
span_x = max(1, round((x_high - x_low) / gcell))
span_y = max(1, round((y_high - y_low) / gcell))
total = [[0] * (len(grid_y) + 1) for _ in range(len(grid_x) + 1)]
for i in range(len(grid_x)):
    for j in range(len(grid_y)):
        total[i + 1][j + 1] = density[i][j] + total[i][j + 1] + total[i + 1][j] - total[i][j]
best = (0, 0, 0)
for i in range(max(1, len(grid_x) - span_x + 1)):
    for j in range(max(1, len(grid_y) - span_y + 1)):
        i1, j1 = min(i + span_x, len(grid_x)), min(j + span_y, len(grid_y))
        wire = total[i1][j1] - total[i][j1] - total[i1][j] + total[i][j]
        if wire > best[0]:
            best = (wire, i, j)
wire, i, j = best
say(f"densest window of this size: x {grid_x[i] / units:g} to {(grid_x[i] + span_x * gcell) / units:g} um, "
    f"y {grid_y[j] / units:g} to {(grid_y[j] + span_y * gcell) / units:g} um, {wire / units:.0f} um of wire")
say()


def index_of(lines_at, value):
    index = 0
    while index + 1 < len(lines_at) and lines_at[index + 1] <= value:
        index += 1
    return index


# usage over capacity per gcell whose centre lies in the window. The usage counts blocked track
# as used, so gcells under a macro are left out: they read full whatever is routed.
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def under_macro(i, j):
    x, y = grid_x[i] + half, grid_y[j] + half
    return any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in macro_boxes)


covered = {(i, j) for i in range(len(grid_x)) for j in range(len(grid_y)) if under_macro(i, j)}
columns = [i for i, x in enumerate(grid_x) if x_low <= x + half < x_high]
rows = [j for j, y in enumerate(grid_y) if y_low <= y + half < y_high]
counted = [(i, j) for i in columns for j in rows if (i, j) not in covered]
say(f"{'layer':<6} {'wire (um)':>10} {'capacity':>9} {'usage':>7} {'mean':>6} {'peak':>6} {'full':>6}  "
    f"gcells {len(counted)}, {len(columns) * len(rows) - len(counted)} under macros left out")
held = False
for layer_name in ("met1", "met2", "met3", "met4"):
    layer = tech.findLayer(layer_name)
    capacity = usage = full = 0
    peak = 0.0
    for i, j in counted:
        cap = grid.getCapacity(layer, i, j)
        use = grid.getUsage(layer, i, j)
        capacity += cap
        usage += use
        if cap > 0:
            peak = max(peak, use / cap)
            full += use >= cap
    held = held or usage > 0
    mean = usage / capacity if capacity else 0.0
    say(f"{layer_name:<6} {layer_wire[layer_name] / units:>10.0f} {capacity:>9.0f} {usage:>7.0f} {100 * mean:>5.1f}% "
        f"{100 * peak:>5.0f}% {full:>6}")
if not held:
    say("the database holds no gcell usage, so only the guide wire above is reported")

if args.report:
    open(args.report, "w").write("\n".join(lines) + "\n")
