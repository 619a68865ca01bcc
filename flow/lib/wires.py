# Routed wire shapes from the database

import odb

# Raw opcode of a patch in a dbWire, which the bindings' decoder can't return with its deltas
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def wire_shapes(wire):
    """Yield the wire's paths and vias as database shapes. A patch is not among them: see wire_patches."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def wire_patches(wire):
    """Yield each patch of the wire as (layer, x1, y1, x2, y2).

    The decoder gives the layer and the point that a patch follows, and the raw data, read in the same
    order, gives its corners.
    """
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT:
            if found >= len(raw) or layer is None or point is None:
                raise RuntimeError(f"patch {found} of the wire of {wire.getNet().getName()} can't be placed")
            index = raw[found]
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            yield layer.getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2
            found += 1
    if found != len(raw):
        raise RuntimeError(f"the wire of {wire.getNet().getName()} holds {len(raw)} patches, {found} decoded")
