"""Patches for the corner-spacing violations that the route rounds leave
between the ECO's routed nets and held wiring."""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from special import patches, shapes  # noqa: E402

# A violation that is new within this distance of a patched corner rejects
# the patch (um).
WINDOW = 0.1


def violations(report):
    """(type, layer, box in um, nets) of each violation in a check_drc report."""
    found = []
    kind = None
    nets = ()
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    with open(report) as lines:
        for line in lines:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                nets = ()
            elif line.strip().startswith("srcs:"):
                nets = tuple(re.findall(r"net:(\S+)", line))
            elif "bbox =" in line:
                match = box.search(line)
                if match is None or kind is None:
                    raise RuntimeError(f"corner patch: unreadable line in {report}: {line.strip()}")
                corners = tuple(float(value) for value in match.groups()[:4])
                found.append((kind, match.group(5), corners, nets))
    return found


def corners(report, routed):
    """The corner-spacing violations that name a routed net."""
    return [item for item in violations(report)
            if item[0] == "Corner Spacing" and any(name in routed for name in item[3])]


def key(item):
    kind, layer, box, _ = item
    return f"{layer} " + " ".join(f"{value:.4f}" for value in box)


def layer_boxes(net, layer, rects):
    """Boxes of a net's wiring on one layer in database units: segments, via
    enclosures and RECT patches."""
    found = []
    for shape_layer, box, via, (x, y) in shapes(net.getWire()):
        if via is None:
            if shape_layer == layer:
                found.append(box)
            continue
        for via_box in via.getBoxes():
            via_layer = via_box.getTechLayer()
            if via_layer is not None and via_layer.getName() == layer:
                found.append((x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax()))
    name = net.getName()
    for rect_layer, box in rects.get(name, rects.get(name.replace("[", "\\[").replace("]", "\\]"), [])):
        if rect_layer == layer:
            found.append(box)
    return found


def corner_box(boxes, marker, along):
    """The box whose convex corner bounds the marker, and whether it lies
    below the marker along the track (its end at the marker's low edge)."""
    cross = 1 - along
    for box in boxes:
        beside = abs(box[cross + 2] - marker[cross]) <= 1 or abs(box[cross] - marker[cross + 2]) <= 1
        if not beside:
            continue
        if abs(box[along + 2] - marker[along]) <= 1:
            return box, True
        if abs(box[along] - marker[along + 2]) <= 1:
            return box, False
    return None, None


def plan(block, item, rects, routed, choice, overlap):
    """The net and the rectangle that carry one net's wire end past the
    other's, so that the two ends overlap along the track by `overlap`."""
    _, layer_name, box_um, names = item
    dbu = block.getDbUnitsPerMicron()
    marker = tuple(round(value * dbu) for value in box_um)
    layer = block.getDataBase().getTech().findLayer(layer_name)
    along = 1 if layer.getDirection() == "VERTICAL" else 0
    ours = [name for name in names if name in routed]
    others = [name for name in names if name not in routed]
    order = ours + others if choice == "routed" else others + ours
    if len(order) != 2:
        return None, f"names {len(names)} nets"
    net = block.findNet(order[0])
    if net is None or net.getWire() is None:
        return None, f"no wiring of {order[0]}"
    box, below = corner_box(layer_boxes(net, layer_name, rects), marker, along)
    if box is None:
        return None, f"no corner of {order[0]} at the marker"
    extend = round(overlap * dbu)
    low = list(box[:2])
    high = list(box[2:])
    if below:
        low[along] = max(box[along], box[along + 2] - extend)
        high[along] = marker[along + 2] + extend
    else:
        low[along] = marker[along] - extend
        high[along] = min(box[along + 2], box[along] + extend)
    return (net, layer, (low[0], low[1], high[0], high[1])), None


def add_rect(net, layer, rect):
    x1, y1, x2, y2 = rect
    x = (x1 + x2) // 2
    y = (y1 + y2) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(x1 - x, y1 - y, x2 - x, y2 - y)
    encoder.end()


def apply(args):
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    routed = set(open(args.routed).read().split())
    rects = patches(args.def_file)
    choices = {}
    if args.choices:
        for line in open(args.choices):
            marker, _, choice = line.rstrip("\n").rpartition(" ")
            choices[marker] = choice
    written = []
    for item in corners(args.report, routed):
        choice = choices.get(key(item), "routed")
        if choice == "none":
            written.append(f"{key(item)} none -")
            continue
        found, reason = plan(block, item, rects, routed, choice, args.overlap)
        if found is None:
            print(f"corner patch: {key(item)} left as it is: {reason}")
            written.append(f"{key(item)} none -")
            continue
        net, layer, rect = found
        add_rect(net, layer, rect)
        print(f"corner patch: {key(item)} {choice} {net.getName()} {layer.getName()} {rect}")
        written.append(f"{key(item)} {choice} {net.getName()}")
    odb.write_db(database, args.output)
    with open(args.plan, "w") as out:
        out.write("".join(line + "\n" for line in written))
    print(f"corner patch: {sum(' none ' not in line for line in written)} of {len(written)} corners patched")


def near(box, other):
    return (box[0] - WINDOW <= other[2] and other[0] <= box[2] + WINDOW
            and box[1] - WINDOW <= other[3] and other[1] <= box[3] + WINDOW)


def judge(args):
    """The next choice for each planned corner: kept where its patch cleared
    the violation and made none nearby, else the other net, else none."""
    before = set((kind, layer, box) for kind, layer, box, _ in violations(args.before))
    after = violations(args.after)
    left = set(key(item) for item in after if item[0] == "Corner Spacing")
    kept = 0
    lines = []
    for line in open(args.plan):
        words = line.split()
        marker = " ".join(words[:5])
        choice = words[5]
        if choice == "none":
            lines.append(f"{marker} none")
            continue
        box = tuple(float(value) for value in words[1:5])
        new = [item for item in after if (item[0], item[1], item[2]) not in before and near(box, item[2])]
        if marker not in left and not new:
            lines.append(f"{marker} {choice}")
            kept += 1
            continue
        if marker in left:
            reason = "still there"
        else:
            reason = f"{len(new)} new: " + ", ".join(f"{item[0]} {key(item)}" for item in new)
        following = "other" if choice == "routed" and args.retry else "none"
        print(f"corner judge: {marker} {choice} rejected ({reason}), next {following}")
        lines.append(f"{marker} {following}")
    with open(args.output, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print(f"corner judge: {kept} patches kept")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    actions = parser.add_subparsers(dest="action", required=True)
    patch = actions.add_parser("apply")
    patch.add_argument("database")
    patch.add_argument("output")
    patch.add_argument("--report", required=True, help="check_drc report of the database")
    patch.add_argument("--def", dest="def_file", required=True, help="DEF of the database, for the RECT patches")
    patch.add_argument("--routed", required=True, help="the nets that the ECO routed, one a line")
    patch.add_argument("--choices", help="from judge: routed, other or none for each corner")
    patch.add_argument("--overlap", type=float, default=0.01, help="overlap of the two ends (um)")
    patch.add_argument("--plan", required=True, help="written: the patch of each corner")
    verdict = actions.add_parser("judge")
    verdict.add_argument("--before", required=True)
    verdict.add_argument("--after", required=True)
    verdict.add_argument("--plan", required=True)
    verdict.add_argument("--retry", action="store_true", help="try the other net where a patch failed")
    verdict.add_argument("--output", required=True)
    args = parser.parse_args()
    apply(args) if args.action == "apply" else judge(args)


if __name__ == "__main__":
    main()
