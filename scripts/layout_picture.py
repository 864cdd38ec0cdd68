import sys
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

MACRO_COLOUR = (70, 110, 200)
CELL_COLOUR = (60, 160, 90)
BLOCKAGE_COLOUR = (235, 200, 120)
PIN_COLOUR = (210, 40, 40)
BACKGROUND = (250, 250, 250)
OUTLINE = (20, 20, 20)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    database_path, picture_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    tech = Tech()
    design = Design(tech)
    design.readDb(database_path)
    block = design.getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    image = numpy.zeros((height, width + 1, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def fill(box, colour, blend=1.0):
        left = int((box.xMin() - die.xMin()) * scale)
        right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
        top = height - int((box.yMax() - die.yMin()) * scale)
        bottom = max(top + 1, height - int((box.yMin() - die.yMin()) * scale))
        region = image[max(top, 0):bottom, max(left, 0):right]
        region[:] = (region * (1.0 - blend) + numpy.array(colour) * blend).astype(numpy.uint8)

    # placement blockages and routing keep-outs
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), BLOCKAGE_COLOUR, 0.5)
    for obstruction in block.getObstructions():
        fill(obstruction.getBBox(), BLOCKAGE_COLOUR, 0.25)

    # standard cells, lightly, then macros on top
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            continue
        if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        fill(instance.getBBox(), CELL_COLOUR, 0.35)
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            box = instance.getBBox()
            fill(box, MACRO_COLOUR, 0.85)

    # signal pins, grown to a visible size; supply pins are the straps themselves
    grow = int(1.5 / scale) if scale > 0 else 0
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                grown = odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
                fill(grown, PIN_COLOUR)

    image[0, :] = OUTLINE
    image[-1, :] = OUTLINE
    image[:, 0] = OUTLINE
    image[:, -1] = OUTLINE
    write_png(picture_path, image)


main()
