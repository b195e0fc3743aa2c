import struct
import sys
import zlib

import numpy
import odb

BACKGROUND = (24, 24, 30)
CORE = (40, 40, 50)
LOGIC = (70, 150, 230)
FLOPS = (240, 170, 60)
MACRO = (110, 110, 120)
MACRO_EDGE = (190, 190, 200)
READ_EDGE = (230, 70, 70)
PIN_CELLS = (250, 240, 90)
PIN = (240, 240, 240)
ECO_CELLS = (90, 230, 120)
ROUTE = (210, 210, 220)
ROUTE_ALPHA = 0.35
FILLERS = ("tapvpwrvgnd", "__fill_", "__decap_", "__fakediode_")


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    database_path, png_path = sys.argv[1], sys.argv[2]
    height = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    window = [float(value) for value in sys.argv[4:8]] if len(sys.argv) > 7 else None

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    if window:
        # A window in um, for the area that an ECO changed.
        dbu = block.getDbUnitsPerMicron()
        die = odb.Rect(*[int(value * dbu) for value in window])
    scale = height / die.dy()
    width = int(round(die.dx() * scale))

    def pixels(box):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        return (min(max(x0, 0), width), min(max(x1, 0), width), min(max(y0, 0), height), min(max(y1, 0), height))

    image = numpy.zeros((height, width, 3), dtype=numpy.float32)
    image[:, :] = BACKGROUND
    x0, x1, y0, y1 = pixels(block.getCoreArea())
    image[y0:y1, x0:x1] = CORE

    # CELL DENSITY
    logic = numpy.zeros((height, width), dtype=numpy.float32)
    flops = numpy.zeros((height, width), dtype=numpy.float32)
    pixel_area = (1.0 / scale) ** 2
    fixed = []
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        if not inst.isPlaced() or any(kind in master.getName() for kind in FILLERS):
            continue
        if inst.getPlacementStatus() == "FIRM":
            fixed.append(inst)
        box = inst.getBBox()
        column = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
        row = int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale)
        if not (0 <= column < width and 0 <= row < height):
            continue
        target = flops if master.isSequential() else logic
        target[row, column] += master.getWidth() * master.getHeight() / pixel_area
    total = numpy.clip(logic + flops, 0.0, 1.0)
    share = numpy.where(logic + flops > 0, flops / numpy.maximum(logic + flops, 1e-9), 0.0)
    colour = (1 - share)[:, :, None] * numpy.array(LOGIC) + share[:, :, None] * numpy.array(FLOPS)
    image = image * (1 - total[:, :, None]) + colour * total[:, :, None]

    # SIGNAL ROUTING
    # Drawn faintly over the cells, without the supply straps and fill.
    routes = numpy.zeros((height, width), dtype=numpy.float32)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                x0, x1, y0, y1 = pixels(shape.shape.getBox())
                box = shape.shape.getBox()
                routes[y0:y1, x0:x1] += min(box.dx(), box.dy()) * scale
    route_cover = numpy.clip(routes, 0.0, 1.0)[:, :, None] * ROUTE_ALPHA
    image = image * (1 - route_cover) + numpy.array(ROUTE) * route_cover

    # SRAMS
    # The read port (dout1) lies on the top edge in R0 and MY.
    for inst in macros:
        x0, x1, y0, y1 = pixels(inst.getBBox())
        if x1 <= x0 or y1 <= y0:
            continue
        image[y0:y1, x0:x1] = MACRO
        image[y0:y1, [x0, x1 - 1]] = MACRO_EDGE
        image[[y0, y1 - 1], x0:x1] = MACRO_EDGE
        edge = slice(y0, y0 + 3) if inst.getOrient() in ("R0", "MY") else slice(y1 - 3, y1)
        image[edge, x0:x1] = READ_EDGE
    for inst in fixed:
        x0, x1, y0, y1 = pixels(inst.getBBox())
        image[y0:y1, x0:x1] = PIN_CELLS
    for inst in block.getInsts():
        if inst.getName().startswith("eco_"):
            x0, x1, y0, y1 = pixels(inst.getBBox())
            image[max(0, y0):max(0, y1), max(0, x0):max(0, x1)] = ECO_CELLS

    # PINS
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            x0, x1, y0, y1 = pixels(box)
            image[max(0, y0 - 1):y1 + 1, max(0, x0 - 1):x1 + 1] = PIN

    write_png(png_path, numpy.clip(image, 0, 255).astype(numpy.uint8))
    print(f"{png_path}: {width} x {height} px")


main()
