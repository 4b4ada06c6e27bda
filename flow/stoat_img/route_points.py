# Stoat-IMG points along routed nets

import heapq
import itertools
import sys

import odb

# A load nearer than this along the route gains nothing from a repeater of its own
SHORTEST_UM = 250.0


def pin_centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def route_graph(wire):
    # Collect the segments of every path; vias and ends meet by location
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            segments.append((last if last is not None else point, point))
            last = point

    # Join the points along each segment, so that a path that starts part way
    # along another one meets it there
    points = {point for segment in segments for point in segment}
    edges = {point: set() for point in points}
    for a, b in segments:
        low_x, high_x = sorted((a[0], b[0]))
        low_y, high_y = sorted((a[1], b[1]))
        on = sorted(p for p in points if low_x <= p[0] <= high_x and low_y <= p[1] <= high_y
                    and (a[0] == b[0] or a[1] == b[1]))
        for first, second in zip(on, on[1:]):
            edges[first].add(second)
            edges[second].add(first)
    return edges


def join_pins(edges, net):
    # Tie each pin to the route points on its shapes, since pieces of a route
    # may meet only through a pin. A pin with no point on it takes the nearest.
    margin = 200
    points = [p for p in edges if isinstance(p[0], int)]
    for iterm in net.getITerms():
        node = ("pin", iterm.getInst().getName(), iterm.getMTerm().getName())
        box = iterm.getBBox()
        touching = [p for p in points if box.xMin() - margin <= p[0] <= box.xMax() + margin
                    and box.yMin() - margin <= p[1] <= box.yMax() + margin]
        if not touching:
            centre = pin_centre(iterm)
            touching = [min(points, key=lambda p: abs(p[0] - centre[0]) + abs(p[1] - centre[1]))]
        edges[node] = set(touching)
        for point in touching:
            edges[point].add(node)


def distance_between(a, b):
    if not isinstance(a[0], int) or not isinstance(b[0], int):
        return 0
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def shortest_path(edges, start, end):
    distance = {start: 0}
    previous = {}
    order = itertools.count()
    queue = [(0, next(order), start)]
    while queue:
        length, _, point = heapq.heappop(queue)
        if point == end:
            break
        if length > distance[point]:
            continue
        for other in edges[point]:
            step = length + distance_between(point, other)
            if step < distance.get(other, float("inf")):
                distance[other] = step
                previous[other] = point
                heapq.heappush(queue, (step, next(order), other))
    if end not in distance:
        return None
    path = [end]
    while path[-1] != start:
        path.append(previous[path[-1]])
    return list(reversed(path))


def point_at(path, wanted):
    # Walk the path to the given length and interpolate on that segment
    walked = 0
    for a, b in zip(path, path[1:]):
        step = abs(b[0] - a[0]) + abs(b[1] - a[1])
        if step > 0 and walked + step >= wanted:
            t = (wanted - walked) / step
            return (a[0] + t * (b[0] - a[0]), a[1] + t * (b[1] - a[1]))
        walked += step
    return path[-1]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python route_points.py DATABASE.odb REQUESTS OUTPUT")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    lines = []

    # Each request is: net, driver instance, load instance, load pin, distance from the driver in um or 0 for half way
    for request in open(sys.argv[2]):
        fields = request.split()
        if not fields:
            continue
        net_name, driver_name, load_name, load_pin, reach = fields
        net = block.findNet(net_name)
        wire = net.getWire() if net else None
        if wire is None:
            sys.exit(f"route points: net {net_name} has no route")
        driver = next(i for i in net.getITerms() if i.getInst().getName() == driver_name and i.getIoType() == "OUTPUT")
        load = next(i for i in net.getITerms() if i.getInst().getName() == load_name and i.getMTerm().getName() == load_pin)
        edges = route_graph(wire)
        join_pins(edges, net)
        start = ("pin", driver.getInst().getName(), driver.getMTerm().getName())
        end = ("pin", load.getInst().getName(), load.getMTerm().getName())
        path = shortest_path(edges, start, end)
        if path is None:
            sys.exit(f"route points: no path from driver to load on {net_name}")
        path = [p for p in path if isinstance(p[0], int)]
        length = sum(distance_between(a, b) for a, b in zip(path, path[1:]))
        if length < SHORTEST_UM * micron:
            print(f"route points: {net_name} to {load_name} {length / micron:.0f} um routed, left alone")
            continue
        wanted = length / 2 if float(reach) == 0 else min(float(reach) * micron, length / 2)
        x, y = point_at(path, wanted)
        lines.append(f"{net_name} {load_name} {load_pin} {x / micron:.3f} {y / micron:.3f} {length / micron:.1f}")
        print(f"route points: {net_name} {length / micron:.0f} um routed, buffer at {x / micron:.1f} {y / micron:.1f}")

    with open(sys.argv[3], "w") as stream:
        stream.write("\n".join(lines) + "\n")


main()
