#!/usr/bin/env python3
import argparse
import struct
import sys
import time
import zlib

import numpy as np


class MapError(Exception):
    pass


# INPUTS
def read_geometry(path):
    geometry = {"layers": [], "tracks": {}, "blocks": {}, "macros": [], "guide_edges": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("stage", "database"):
                geometry[key] = fields[1]
            elif key in ("units", "routed_nets", "guides"):
                geometry[key] = int(fields[1])
            elif key in ("die", "core"):
                geometry[key] = tuple(int(value) for value in fields[1:5])
            elif key in ("gcell_x", "gcell_y"):
                geometry[key] = np.array(fields[1:], dtype=np.int64)
            elif key == "layer":
                name, direction, width, spacing, adjustment = fields[1:6]
                geometry["layers"].append({"name": name, "horizontal": direction == "HORIZONTAL",
                                           "width": int(width), "spacing": int(spacing),
                                           "adjustment": float(adjustment)})
            elif key == "tracks":
                geometry["tracks"][fields[1]] = np.unique(np.array(fields[2:], dtype=np.int64))
            elif key == "guide_edges":
                geometry["guide_edges"][fields[1]] = int(fields[2])
            elif key == "macro":
                role, bank, orient = fields[1:4]
                box = tuple(int(value) for value in fields[4:8])
                geometry["macros"].append({"role": role, "bank": None if bank == "-" else int(bank),
                                           "orient": orient, "box": box, "master": fields[8],
                                           "name": fields[9]})
            elif key == "block":
                geometry["blocks"].setdefault(fields[1], {}).setdefault(fields[2], []).append(
                    [int(value) for value in fields[3:7]])
            else:
                raise MapError(f"{path}:{number}: unknown line '{line.strip()[:60]}'")
    for key in ("stage", "units", "die", "gcell_x", "gcell_y", "routed_nets"):
        if key not in geometry:
            raise MapError(f"{path}: no '{key}' line")
    if not geometry["layers"]:
        raise MapError(f"{path}: no routing layers")
    for layer in geometry["layers"]:
        if layer["name"] not in geometry["tracks"]:
            raise MapError(f"{path}: no tracks for {layer['name']}")
    return geometry


# One net per block: its name, then '(', then one segment a line, 'x0 y0 layer0 x1 y1 layer1', then ')'
def read_segments(path, layer_names):
    layer_index = {name: index for index, name in enumerate(layer_names)}
    nets = 0
    rows = []
    inside = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 6:
                if not inside:
                    raise MapError(f"{path}:{number}: segment outside a net")
                if fields[2] != fields[5]:
                    continue
                layer = layer_index.get(fields[2])
                if layer is None:
                    continue
                rows.append((nets - 1, layer, int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4])))
            elif fields == ["("]:
                inside = True
            elif fields == [")"]:
                inside = False
            elif len(fields) == 1 and not inside:
                nets += 1
            else:
                raise MapError(f"{path}:{number}: unparsed line '{line.strip()[:60]}'")
    if not rows:
        raise MapError(f"{path}: no wire segments on {', '.join(layer_names)}")
    return nets, np.array(rows, dtype=np.int64)


# GRID
def gcell_bounds(lines, die_low, die_high):
    bounds = np.append(lines, die_high) if lines[-1] < die_high else lines.copy()
    if bounds[0] != die_low or np.any(np.diff(bounds) <= 0):
        raise MapError("gcell grid does not tile the die")
    return bounds


def cell_of(bounds, values):
    index = np.searchsorted(bounds, values, side="right") - 1
    return np.clip(index, 0, len(bounds) - 2)


# CAPACITY
# Each track of the preferred direction counts in the gcell that holds its centre line, for the
# share of the gcell's length that no blockage takes. A shape takes a track when the wire on it
# would come within the layer's spacing, and takes that spacing along the track on each side.
def layer_capacity(layer, tracks, blocks, bounds_x, bounds_y):
    if layer["horizontal"]:
        across, along = bounds_y, bounds_x
    else:
        across, along = bounds_x, bounds_y
    rows = cell_of(across, tracks)
    inside = (tracks >= across[0]) & (tracks < across[-1])
    lengths = np.diff(along).astype(float)
    free = np.zeros((len(across) - 1, len(along) - 1))
    np.add.at(free, rows[inside], lengths)

    boxes = np.array([box for group in blocks.values() for box in group], dtype=np.int64).reshape(-1, 4)
    if len(boxes) == 0:
        return shares(free, lengths, layer)
    if layer["horizontal"]:
        low, high, start, end = boxes[:, 1], boxes[:, 3], boxes[:, 0], boxes[:, 2]
    else:
        low, high, start, end = boxes[:, 0], boxes[:, 2], boxes[:, 1], boxes[:, 3]
    reach = layer["spacing"] + layer["width"] / 2.0
    first = np.searchsorted(tracks, low - reach, side="right")
    last = np.searchsorted(tracks, high + reach, side="left")
    counts = np.maximum(last - first, 0)
    if counts.sum() == 0:
        return shares(free, lengths, layer)
    box_of = np.repeat(np.arange(len(boxes)), counts)
    track_of = first[box_of] + np.arange(len(box_of)) - np.repeat(np.cumsum(counts) - counts, counts)
    spans_start = np.clip(start[box_of] - layer["spacing"], along[0], along[-1]).astype(np.int64)
    spans_end = np.clip(end[box_of] + layer["spacing"], along[0], along[-1]).astype(np.int64)

    # merge the blocked spans of each track
    order = np.lexsort((spans_start, track_of))
    track_of, spans_start, spans_end = track_of[order], spans_start[order], spans_end[order]
    offset = track_of * (int(along[-1]) + 1) * 2
    shifted_end = np.maximum.accumulate(spans_end + offset)
    new_run = np.ones(len(track_of), dtype=bool)
    new_run[1:] = (spans_start[1:] + offset[1:]) > shifted_end[:-1]
    run_id = np.cumsum(new_run) - 1
    run_start = spans_start[new_run]
    run_end = np.zeros(run_id[-1] + 1, dtype=np.int64)
    np.maximum.at(run_end, run_id, spans_end)
    run_track = track_of[new_run]

    # share out each run over the gcells along the track
    keep = inside[run_track]
    run_start, run_end, run_track = run_start[keep], run_end[keep], run_track[keep]
    first_cell = cell_of(along, run_start)
    last_cell = cell_of(along, np.maximum(run_end - 1, run_start))
    spread = last_cell - first_cell + 1
    run_of = np.repeat(np.arange(len(run_start)), spread)
    cell = first_cell[run_of] + (np.arange(len(run_of)) - np.repeat(np.cumsum(spread) - spread, spread))
    overlap = np.minimum(run_end[run_of], along[cell + 1]) - np.maximum(run_start[run_of], along[cell])
    np.add.at(free, (rows[run_track[run_of]], cell), -np.maximum(overlap, 0))
    return shares(np.maximum(free, 0), lengths, layer)


# free length in tracks, rows by y and columns by x
def shares(free, lengths, layer):
    tracks = free / lengths
    return tracks if layer["horizontal"] else tracks.T


# DEMAND
# A net counts once on every gcell edge that its wire on the layer crosses. A gcell takes half of
# each of its two edges, so a wire that passes through counts 1 and a wire that ends in it 0.5.
def layer_demand(segments, layer_number, bounds_x, bounds_y):
    chosen = segments[segments[:, 1] == layer_number]
    net = chosen[:, 0]
    col0, col1 = cell_of(bounds_x, chosen[:, 2]), cell_of(bounds_x, chosen[:, 4])
    row0, row1 = cell_of(bounds_y, chosen[:, 3]), cell_of(bounds_y, chosen[:, 5])
    if np.any((col0 != col1) & (row0 != row1)):
        raise MapError("a segment runs across both axes")
    shape = (len(bounds_y) - 1, len(bounds_x) - 1)
    demand = np.zeros(shape)
    moves = {}
    for axis, moving in (("x", col0 != col1), ("y", row0 != row1)):
        if axis == "x":
            low, high, fixed = np.minimum(col0, col1)[moving], np.maximum(col0, col1)[moving], row0[moving]
        else:
            low, high, fixed = np.minimum(row0, row1)[moving], np.maximum(row0, row1)[moving], col0[moving]
        moves[axis] = int(moving.sum())
        span = high - low
        if span.sum() == 0:
            continue
        owner = np.repeat(np.arange(len(low)), span)
        step = np.arange(len(owner)) - np.repeat(np.cumsum(span) - span, span)
        edge = low[owner] + step
        size = max(shape) + 1
        keys = np.unique((net[moving][owner] * size + fixed[owner]) * size + edge)
        fixed_of, edge_of = (keys // size) % size, keys % size
        usage = np.zeros(shape)
        if axis == "x":
            np.add.at(usage, (fixed_of, edge_of), 1.0)
            demand += 0.5 * usage
            demand[:, 1:] += 0.5 * usage[:, :-1]
        else:
            np.add.at(usage, (edge_of, fixed_of), 1.0)
            demand += 0.5 * usage
            demand[1:, :] += 0.5 * usage[:-1, :]
    return demand, moves


# REGIONS
def make_regions(geometry, bounds_x, bounds_y):
    units = geometry["units"]
    die = geometry["die"]
    centre_x = (bounds_x[:-1] + bounds_x[1:]) / 2.0
    centre_y = (bounds_y[:-1] + bounds_y[1:]) / 2.0
    grid_x, grid_y = np.meshgrid(centre_x, centre_y)

    def area(x0, y0, x1, y1):
        return (grid_x >= x0) & (grid_x < x1) & (grid_y >= y0) & (grid_y < y1)

    def um(value):
        return value / units

    request = [macro for macro in geometry["macros"] if macro["role"] == "request"]
    scoreboard = [macro for macro in geometry["macros"] if macro["role"] == "scoreboard"]
    if not request:
        raise MapError("no request SRAMs in the database")
    middle_y = (die[1] + die[3]) / 2.0
    north = [macro for macro in request if macro["box"][1] > middle_y]
    south = [macro for macro in request if macro["box"][1] <= middle_y]
    if not north or not south:
        raise MapError("the request SRAMs do not form a north and a south row")
    west_edge = min(macro["box"][0] for macro in request)
    east_edge = max(macro["box"][2] for macro in request)
    north_low = min(macro["box"][1] for macro in north)
    south_high = max(macro["box"][3] for macro in south)

    regions = []

    def add(name, mask, note=""):
        regions.append({"name": name, "mask": mask, "note": note})

    add("whole die", np.ones_like(grid_x, dtype=bool), f"{um(die[2]):.2f} x {um(die[3]):.2f} um")
    for row_name, macros, y0, y1 in (("north", north, north_low, die[3]), ("south", south, die[1], south_high)):
        band = area(west_edge, y0, east_edge, y1)
        add(f"{row_name} request row", band, f"x {um(west_edge):.2f}-{um(east_edge):.2f}, y {um(y0):.2f}-{um(y1):.2f}")
        over = np.zeros_like(band)
        for macro in macros:
            over |= area(*macro["box"])
        add(f"{row_name} row over SRAMs", over & band, f"{len(macros)} macros")
        if row_name == "north":
            edge_low, edge_high = max(m["box"][3] for m in macros), die[3]
        else:
            edge_low, edge_high = die[1], min(m["box"][1] for m in macros)
        edge = area(west_edge, edge_low, east_edge, edge_high)
        if edge.any():
            add(f"{row_name} row edge strip", edge, f"y {um(edge_low):.2f}-{um(edge_high):.2f}, die edge to the SRAMs")
        channels = np.zeros_like(band)
        for west in sorted((m for m in macros if m["orient"] == "MY"), key=lambda m: m["box"][0]):
            partners = [m for m in macros if m["orient"] == "R0" and m["box"][0] >= west["box"][2]]
            if not partners:
                raise MapError(f"mirrored bank {west['bank']} has no R0 partner to its east")
            east = min(partners, key=lambda m: m["box"][0])
            mask = area(west["box"][2], y0, east["box"][0], y1)
            channels |= mask
            add(f"{row_name} channel {west['bank']}|{east['bank']}", mask,
                f"x {um(west['box'][2]):.2f}-{um(east['box'][0]):.2f}")
        rest = band & ~over & ~channels & ~edge
        if rest.any():
            add(f"{row_name} row between pairs", rest, "back-to-back gaps")

    middle = area(west_edge, south_high, east_edge, north_low)
    add("middle band", middle, f"y {um(south_high):.2f}-{um(north_low):.2f}")
    third = (east_edge - west_edge) / 3.0
    for index, name in enumerate(("west", "centre", "east")):
        x0 = west_edge + index * third
        add(f"middle band {name} third", area(x0, south_high, x0 + third, north_low), f"x {um(x0):.2f}-{um(x0 + third):.2f}")

    east_strip = area(east_edge, die[1], die[2], die[3])
    add("east strip", east_strip, f"x {um(east_edge):.2f}-{um(die[2]):.2f}")
    if scoreboard:
        over = np.zeros_like(east_strip)
        for macro in scoreboard:
            over |= area(*macro["box"])
        add("over scoreboard SRAMs", over, ", ".join(m["orient"] for m in scoreboard))
        low_y = min(m["box"][1] for m in scoreboard)
        high_y = max(m["box"][3] for m in scoreboard)
        west_x = min(m["box"][0] for m in scoreboard)
        mirrored = [m for m in scoreboard if m["orient"] == "MY"]
        facing = [m for m in scoreboard if m["orient"] == "R0" and mirrored and m["box"][0] >= mirrored[0]["box"][2]]
        if mirrored and facing:
            x0, x1 = mirrored[0]["box"][2], facing[0]["box"][0]
            add("scoreboard channel", area(x0, low_y, x1, high_y), f"x {um(x0):.2f}-{um(x1):.2f}")
        if west_x > east_edge:
            add("west of the scoreboard", area(east_edge, low_y, west_x, high_y),
                f"x {um(east_edge):.2f}-{um(west_x):.2f}, y {um(low_y):.2f}-{um(high_y):.2f}")
    add("east strip beside north row", area(east_edge, north_low, die[2], die[3]))
    add("east strip beside middle band", area(east_edge, south_high, die[2], north_low))
    add("east strip beside south row", area(east_edge, die[1], die[2], south_high))

    add("west zone", area(die[0], die[1], west_edge, die[3]), f"x {um(die[0]):.2f}-{um(west_edge):.2f}")
    return regions


# Most specific region of each gcell, for the list of the worst gcells
def gcell_labels(regions):
    labels = np.full(regions[0]["mask"].shape, "", dtype=object)
    for region in regions[1:]:
        if region["name"] in ("north request row", "south request row", "middle band", "east strip"):
            continue
        labels[region["mask"] & (labels == "")] = region["name"]
    for region in regions[1:]:
        labels[region["mask"] & (labels == "")] = region["name"]
    return labels


# PICTURE
FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "%": ["101", "001", "010", "100", "101"], " ": ["000", "000", "000", "000", "000"],
    "M": ["10001", "11011", "10101", "10001", "10001"], "H": ["101", "101", "111", "101", "101"],
    "V": ["101", "101", "101", "101", "010"], "/": ["001", "001", "010", "100", "100"],
}

COLOURS = np.array([
    (0.00, 20, 24, 70), (0.40, 30, 90, 190), (0.70, 40, 170, 120), (0.85, 230, 220, 40),
    (1.00, 245, 120, 20), (1.20, 200, 0, 0), (10.0, 200, 0, 0)])


def colour(usage):
    rgb = np.stack([np.interp(usage, COLOURS[:, 0], COLOURS[:, channel]) for channel in (1, 2, 3)], axis=-1)
    return rgb.astype(np.uint8)


def draw_text(image, text, x, y, scale, rgb):
    for char in text:
        glyph = FONT[char]
        for row, bits in enumerate(glyph):
            for col, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + col * scale:x + (col + 1) * scale] = rgb
        x += (len(glyph[0]) + 1) * scale


def panel(usage, blocked, macros, bounds_x, bounds_y, scale):
    rgb = colour(np.nan_to_num(usage, nan=0.0, posinf=10.0))
    rgb[blocked] = (90, 90, 90)
    image = np.repeat(np.repeat(rgb, scale, axis=0), scale, axis=1)
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        c0, c1 = cell_of(bounds_x, x0) * scale, (cell_of(bounds_x, x1 - 1) + 1) * scale - 1
        r0, r1 = cell_of(bounds_y, y0) * scale, (cell_of(bounds_y, y1 - 1) + 1) * scale - 1
        for r in (r0, r1):
            image[r, c0:c1 + 1] = 255
        for c in (c0, c1):
            image[r0:r1 + 1, c] = 255
    return image[::-1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def picture(panels, macros, bounds_x, bounds_y, scale, columns):
    margin = 12
    title = 30
    tiles = [(name, panel(usage, blocked, macros, bounds_x, bounds_y, scale)) for name, usage, blocked in panels]
    tile_height, tile_width, _ = tiles[0][1].shape
    rows = (len(tiles) + columns - 1) // columns
    legend = 60
    width = columns * (tile_width + margin) + margin
    height = rows * (tile_height + title + margin) + margin + legend
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    for index, (name, tile) in enumerate(tiles):
        x = margin + (index % columns) * (tile_width + margin)
        y = margin + (index // columns) * (tile_height + title + margin) + title
        draw_text(image, name, x, y - 26, 4, (0, 0, 0))
        image[y:y + tile_height, x:x + tile_width] = tile

    # colour bar from 0 to 150 % of the derated capacity
    bar_y = height - legend + 8
    bar_width = min(width - 2 * margin, 600)
    levels = np.linspace(0.0, 1.5, bar_width)
    image[bar_y:bar_y + 16, margin:margin + bar_width] = colour(levels)[None, :, :]
    for value in (0, 50, 100, 150):
        x = margin + int(round(value / 150.0 * (bar_width - 1)))
        image[bar_y + 16:bar_y + 22, x] = 0
        label = f"{value}%"
        draw_text(image, label, max(x - 8, 0), bar_y + 26, 3, (0, 0, 0))
    return image


# REPORT
def fmt_percent(value):
    return "-" if not np.isfinite(value) else f"{100.0 * value:.1f}"


def share(demand, capacity):
    return demand / capacity if capacity > 0 else (np.inf if demand > 0 else np.nan)


def main():
    parser = argparse.ArgumentParser(description="Congestion map of the global routes of a layout stage")
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True, help="region table as tab-separated values")
    parser.add_argument("--png", required=True)
    parser.add_argument("--layers-png", required=True)
    parser.add_argument("--bin", type=float, default=10.8, help="um, side of the coarse grid's bins")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--top-per-layer", type=int, default=8)
    parser.add_argument("--hot", type=float, default=0.9, help="share of the derated capacity that counts as hot")
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    parser.add_argument("--guide-tolerance", type=float, default=0.01)
    parser.add_argument("--min-capacity", type=float, default=1.0, help="tracks, least derated capacity of a mapped gcell")
    args = parser.parse_args()
    started = time.time()

    geometry = read_geometry(args.geometry)
    layers = geometry["layers"]
    names = [layer["name"] for layer in layers]
    units = geometry["units"]
    die = geometry["die"]
    bounds_x = gcell_bounds(geometry["gcell_x"], die[0], die[2])
    bounds_y = gcell_bounds(geometry["gcell_y"], die[1], die[3])
    net_count, segments = read_segments(args.segments, names)
    if net_count != geometry["routed_nets"]:
        raise MapError(f"{net_count} nets in the segments, {geometry['routed_nets']} nets with guides in the database")

    # CAPACITY AND DEMAND
    capacity, derated, demand, moves = {}, {}, {}, {}
    for number, layer in enumerate(layers):
        name = layer["name"]
        capacity[name] = layer_capacity(layer, geometry["tracks"][name], geometry["blocks"].get(name, {}),
                                        bounds_x, bounds_y)
        derated[name] = capacity[name] * (1.0 - layer["adjustment"])
        demand[name], moves[name] = layer_demand(segments, number, bounds_x, bounds_y)

    # A gcell over a macro edge keeps a sliver of track or none, yet the wire to a macro pin ends in
    # it. Usage is left out below one derated track, and such gcells with wire are counted apart.
    usage, stranded = {}, {}
    for name in demand:
        open_cells = derated[name] >= args.min_capacity
        usage[name] = np.where(open_cells, demand[name] / np.maximum(derated[name], 1e-9), np.nan)
        stranded[name] = ~open_cells & (demand[name] > 0)

    # the segments must carry the guides' wire
    checks = []
    for layer in layers:
        name = layer["name"]
        edges = float(demand[name].sum())
        guide = geometry["guide_edges"].get(name)
        if guide is None:
            raise MapError(f"no guide length for {name}")
        difference = abs(edges - guide) / max(guide, 1)
        checks.append((name, edges, guide, difference))
        if difference > args.guide_tolerance:
            raise MapError(f"{name}: segments give {edges:.0f} gcell edges and guides {guide}, "
                           f"{100 * difference:.2f}% apart")

    regions = make_regions(geometry, bounds_x, bounds_y)
    labels = gcell_labels(regions)

    # per region and layer
    rows = []
    for region in regions:
        mask = region["mask"]
        for layer in layers:
            name = layer["name"]
            dem, cap, der = demand[name][mask].sum(), capacity[name][mask].sum(), derated[name][mask].sum()
            cell_usage = usage[name][mask]
            known = np.isfinite(cell_usage)
            rows.append({"region": region["name"], "layer": name, "gcells": int(mask.sum()), "demand": dem,
                         "capacity": cap, "derated": der, "usage": share(dem, cap), "derated_usage": share(dem, der),
                         "peak": cell_usage[known].max() if known.any() else np.nan,
                         "over": int((cell_usage[known] > 1.0).sum()), "hot": int((cell_usage[known] >= args.hot).sum()),
                         "stranded": int(stranded[name][mask].sum())})

    with open(args.table, "w") as out:
        out.write("region\tlayer\tgcells\tdemand\tcapacity\tderated_capacity\tusage_pct\tderated_usage_pct\t"
                  "peak_gcell_pct\tgcells_over_derated\tgcells_stranded\n")
        for row in rows:
            out.write(f"{row['region']}\t{row['layer']}\t{row['gcells']}\t{row['demand']:.1f}\t{row['capacity']:.1f}\t"
                      f"{row['derated']:.1f}\t{fmt_percent(row['usage'])}\t{fmt_percent(row['derated_usage'])}\t"
                      f"{fmt_percent(row['peak'])}\t{row['over']}\t{row['stranded']}\n")

    lines = []
    put = lines.append
    gcell_w = (bounds_x[1] - bounds_x[0]) / units
    gcell_h = (bounds_y[1] - bounds_y[0]) / units
    put(f"Congestion map of {geometry['stage']}")
    put("")
    put(f"Database: {geometry['database']}")
    put(f"Die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(bounds_x) - 1} x {len(bounds_y) - 1} gcells of "
        f"{gcell_w:.2f} x {gcell_h:.2f} um")
    put(f"Routes: the guides saved by global routing, {geometry['routed_nets']} nets with {geometry['guides']} guides, "
        "read as segments (write_global_route_segments)")
    put("Segment wire against guide wire, gcell edges: " +
        ", ".join(f"{name} {edges:.0f}/{guide} ({100 * diff:.2f}%)" for name, edges, guide, diff in checks))
    wrong = {name: moves[name]["y" if layer["horizontal"] else "x"] for name, layer in zip(names, layers)}
    if any(wrong.values()):
        put("Segments against the preferred direction: " + ", ".join(f"{n} {c}" for n, c in wrong.items() if c))
    put("")
    put("Capacity is the preferred-direction tracks in each gcell, less the length blocked by macro")
    put("obstructions and pins, special wiring with its vias, and routing obstructions, each widened by the")
    put("layer's spacing. Derated capacity takes off the adjustment of flow/global_route.tcl. Demand is the")
    put("gcell edges crossed by each net's wire on the layer, half an edge to each gcell beside it. Usage is")
    put("demand over capacity, in percent. Vias are not counted. A region's usage is its summed demand over")
    put(f"its summed capacity. Peaks, overflow and the lists below take only gcells with at least")
    put(f"{args.min_capacity:g} derated track. Wire in the others, mostly the last gcell before a macro pin, is")
    put("counted as stranded.")
    put("")
    put("Adjustments: " + ", ".join(f"{layer['name']} {layer['adjustment']:.2f}" for layer in layers))
    put("")

    put("DERATED USAGE BY REGION (%)")
    put("")
    header = f"{'region':34s} {'gcells':>7s} " + " ".join(f"{name:>6s}" for name in names)
    put(header)
    put("-" * len(header))
    by_key = {(row["region"], row["layer"]): row for row in rows}
    for region in regions:
        put(f"{region['name']:34s} {int(region['mask'].sum()):7d} " +
            " ".join(f"{fmt_percent(by_key[(region['name'], name)]['derated_usage']):>6s}" for name in names))
    put("")

    for title, key in ((f"GCELLS AT {100 * args.hot:g}% OR MORE OF THE DERATED CAPACITY BY REGION", "hot"),
                       ("GCELLS OVER THE DERATED CAPACITY BY REGION", "over")):
        put(title)
        put("")
        put(header)
        put("-" * len(header))
        for region in regions:
            put(f"{region['name']:34s} {int(region['mask'].sum()):7d} " +
                " ".join(f"{by_key[(region['name'], name)][key]:6d}" for name in names))
        put("")

    put(f"GCELLS WITH STRANDED WIRE BY REGION (UNDER {args.min_capacity:g} DERATED TRACK)")
    put("")
    put(header)
    put("-" * len(header))
    for region in regions:
        put(f"{region['name']:34s} {int(region['mask'].sum()):7d} " +
            " ".join(f"{by_key[(region['name'], name)]['stranded']:6d}" for name in names))
    put("")

    put("REGIONS BY LAYER")
    put("")
    put("Demand and capacity in tracks summed over the region's gcells.")
    for region in regions:
        put("")
        note = f" ({region['note']})" if region["note"] else ""
        put(f"{region['name']}{note}")
        put(f"  {'layer':5s} {'demand':>10s} {'capacity':>10s} {'derated':>10s} {'use %':>7s} {'derated %':>9s} "
            f"{'peak %':>7s} {'over':>5s} {'stranded':>8s}")
        for name in names:
            row = by_key[(region["name"], name)]
            put(f"  {name:5s} {row['demand']:10.0f} {row['capacity']:10.0f} {row['derated']:10.0f} "
                f"{fmt_percent(row['usage']):>7s} {fmt_percent(row['derated_usage']):>9s} "
                f"{fmt_percent(row['peak']):>7s} {row['over']:5d} {row['stranded']:8d}")
    put("")

    # worst gcells
    candidates = {}
    for name in names:
        ranked = np.nan_to_num(usage[name], nan=-1.0)
        flat = np.argsort(-ranked, axis=None, kind="stable")[:args.top]
        candidates[name] = []
        for index in flat:
            row, col = np.unravel_index(index, ranked.shape)
            candidates[name].append((ranked[row, col], demand[name][row, col], name, row, col))
    gcell_header = (f"{'layer':5s} {'x um':>15s} {'y um':>15s} {'demand':>7s} {'capacity':>8s} {'derated':>8s} "
                    f"{'use %':>7s} {'derated %':>9s}  region")

    def put_gcells(chosen):
        put(gcell_header)
        for value, dem, name, row, col in chosen:
            x0, x1 = bounds_x[col] / units, bounds_x[col + 1] / units
            y0, y1 = bounds_y[row] / units, bounds_y[row + 1] / units
            put(f"{name:5s} {x0:7.2f}-{x1:7.2f} {y0:7.2f}-{y1:7.2f} {dem:7.1f} {capacity[name][row, col]:8.2f} "
                f"{derated[name][row, col]:8.2f} {fmt_percent(share(dem, capacity[name][row, col])):>7s} "
                f"{fmt_percent(value):>9s}  {labels[row, col]}")

    put(f"TOP {args.top} GCELLS BY DERATED USAGE")
    put("")
    put_gcells(sorted((item for items in candidates.values() for item in items),
                      key=lambda item: (-item[0], -item[1]))[:args.top])
    put("")
    put(f"TOP {args.top_per_layer} GCELLS OF EACH LAYER")
    for name in names:
        put("")
        put_gcells(sorted(candidates[name], key=lambda item: (-item[0], -item[1]))[:args.top_per_layer])
    put("")

    # coarse grid
    bin_size = int(round(args.bin * units))
    centre_x = (bounds_x[:-1] + bounds_x[1:]) // 2
    centre_y = (bounds_y[:-1] + bounds_y[1:]) // 2
    bin_col = (centre_x - die[0]) // bin_size
    bin_row = (centre_y - die[1]) // bin_size
    columns, bin_rows = int(bin_col.max()) + 1, int(bin_row.max()) + 1
    worst = np.zeros((bin_rows, columns))
    worst_layer = np.zeros((bin_rows, columns), dtype=int)
    for number, name in enumerate(names):
        dem = np.zeros((bin_rows, columns))
        der = np.zeros((bin_rows, columns))
        np.add.at(dem, (bin_row[:, None], bin_col[None, :]), demand[name])
        np.add.at(der, (bin_row[:, None], bin_col[None, :]), derated[name])
        bin_usage = np.where(der > 0, dem / np.maximum(der, 1e-9), np.where(dem > 0, np.inf, 0.0))
        better = bin_usage > worst
        worst[better] = bin_usage[better]
        worst_layer[better] = number
    put(f"WORST-LAYER DERATED USAGE ON A {args.bin:g} UM GRID")
    put("")
    put("Each bin shows the percent of its most used layer and that layer's number (87/4 is 87% on M4).")
    put("Rows run from north to south and are labelled with their y range, columns with their west x.")
    put("")
    put(f"{'y um':>13s} " + "".join(f"{(die[0] + c * bin_size) / units:>6.1f}" for c in range(columns)))
    for r in range(bin_rows - 1, -1, -1):
        y0 = (die[1] + r * bin_size) / units
        y1 = min(die[1] + (r + 1) * bin_size, die[3]) / units
        cells = []
        for c in range(columns):
            value = worst[r, c]
            digit = names[worst_layer[r, c]].lstrip("M")
            cells.append(f"{'inf' if not np.isfinite(value) else int(round(100 * value)):>4}/{digit}")
        put(f"{y0:6.1f}-{y1:6.1f} " + "".join(cells))
    put("")

    # pictures
    horizontal = [name for name, layer in zip(names, layers) if layer["horizontal"]]
    vertical = [name for name, layer in zip(names, layers) if not layer["horizontal"]]

    def most_used(group):
        most = np.stack([np.nan_to_num(usage[n], nan=-1.0) for n in group]).max(axis=0)
        return most, most < 0

    panels = [("H " + " ".join(horizontal), *most_used(horizontal)), ("V " + " ".join(vertical), *most_used(vertical))]
    write_png(args.png, picture(panels, geometry["macros"], bounds_x, bounds_y, args.scale, 2))
    layer_panels = [(name, *most_used([name])) for name in horizontal + vertical]
    write_png(args.layers_png, picture(layer_panels, geometry["macros"], bounds_x, bounds_y, 2, 3))
    put(f"Heat maps: {args.png} (most used layer of each direction), {args.layers_png} (each layer),")
    put("usage of the derated capacity from 0 to 150%, grey where the layers have no capacity, macros outlined.")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    whole = {name: by_key[("whole die", name)] for name in names}
    print("congestion map: derated usage " + ", ".join(
        f"{name} {fmt_percent(whole[name]['derated_usage'])}%" for name in names))
    print(f"congestion map: {args.report} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (MapError, OSError, ValueError) as error:
        print(f"congestion map: {error}", file=sys.stderr)
        sys.exit(1)
