# Primitive record builders

from hiz_model import CELLS_X, CELLS_Y, RECORD_LAYOUT, Record, field_range

BIN_WIDTH = 64 * CELLS_X
BIN_HEIGHT = 64 * CELLS_Y

# Edges that cover every sample, one of them exactly on zero
FULL_EDGES = ((0, 0, 0), (0, 0, 1), (0, 0, (1 << 27) - 1))
EMPTY_EDGES = ((0, 0, -1), (0, 0, 0), (0, 0, 0))


def state(func, test=1, write=0, discard=0):
    return dict(depth_func=func, depth_test=test, depth_write=write, may_discard=discard)


def box(x_min, x_max, y_min, y_max):
    return dict(x_min=x_min, x_max=x_max, y_min=y_min, y_max=y_max)


def cell_box(cx, cy, width=1, height=1):
    return box(cx, cx + width - 1, cy, cy + height - 1)


def quadrant_box(tile, quadrant):
    cx = 8 * (tile % 4) + 4 * (quadrant % 2)
    cy = 8 * (tile // 4) + 4 * (quadrant // 2)
    return cell_box(cx, cy, 4, 4)


WHOLE_BIN = box(0, CELLS_X - 1, 0, CELLS_Y - 1)
EMPTY_BOX = box(1, 0, 0, CELLS_Y - 1)


def check_ranges(record):
    for name, _, width, signed in RECORD_LAYOUT:
        low, high = field_range(width, signed)
        value = getattr(record, name)
        assert low <= value <= high, f"{name} = {value} is outside the record field"
    return record


def edge_fields(edges):
    values = {}
    for i, (a, b, c) in enumerate(edges):
        values[f"e{i}_a"] = a
        values[f"e{i}_b"] = b
        values[f"e{i}_c"] = c
    return values


def plane(z, area, depth_state, z_a=0, z_b=0, edges=FULL_EDGES, reserved=0):
    record = Record(**edge_fields(edges), z_a=z_a, z_b=z_b, z_c=z, **area, **depth_state,
                    reserved=reserved)
    return check_ranges(record)


def round_div(numerator, denominator):
    if denominator < 0:
        numerator, denominator = -numerator, -denominator
    return (2 * numerator + denominator) // (2 * denominator)


def triangle_edge(x0, y0, x1, y1):
    a = y0 - y1
    b = x1 - x0
    c = x0 * y1 - x1 * y0

    # Lower the constant of edges that are neither top nor left
    if not (a > 0 or (a == 0 and b > 0)):
        c -= 1
    return a, b, c


def vertex_box(vertices):
    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    if max(xs) < 0 or min(xs) >= BIN_WIDTH or max(ys) < 0 or min(ys) >= BIN_HEIGHT:
        return EMPTY_BOX
    return box(max(0, min(xs) // 64), min(CELLS_X - 1, max(xs) // 64),
               max(0, min(ys) // 64), min(CELLS_Y - 1, max(ys) // 64))


def fits(name, value):
    for field_name, _, width, signed in RECORD_LAYOUT:
        if field_name == name:
            low, high = field_range(width, signed)
            return low <= value <= high
    raise KeyError(name)


def triangle(vertices, depths, depth_state, area=None, reserved=0):
    # Vertices in 1/16 pixel from the bin corner; raises ValueError when the fields cannot hold it
    (x0, y0), (x1, y1), (x2, y2) = vertices
    z0, z1, z2 = depths

    # Orient so that the inside is positive
    twice_area = (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0)
    if twice_area == 0:
        raise ValueError("degenerate triangle")
    if twice_area < 0:
        x1, y1, x2, y2 = x2, y2, x1, y1
        z1, z2 = z2, z1
        twice_area = -twice_area

    edges = (triangle_edge(x0, y0, x1, y1),
             triangle_edge(x1, y1, x2, y2),
             triangle_edge(x2, y2, x0, y0))

    # Fit the depth plane through vertex 0
    z_a = round_div((z1 - z0) * (y2 - y0) - (z2 - z0) * (y1 - y0), twice_area)
    z_b = round_div((z2 - z0) * (x1 - x0) - (z1 - z0) * (x2 - x0), twice_area)
    z_c = z0 - z_a * x0 - z_b * y0

    values = dict(edge_fields(edges), z_a=z_a, z_b=z_b, z_c=z_c)
    for name, value in values.items():
        if not fits(name, value):
            raise ValueError(f"{name} = {value} is outside the record field")

    if area is None:
        area = vertex_box(vertices)
    return check_ranges(Record(**values, **area, **depth_state, reserved=reserved))
