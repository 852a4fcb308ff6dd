# ------------------------------------------------------------------------------
# wire_shapes.py   The shapes of a net's routed wire, for OpenROAD's Python
# ------------------------------------------------------------------------------

import odb


def wire_shapes(net):
    """Each segment and via of the net's wire as a dbShape; none if unrouted."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            yield path_shape.shape


def via_of(shape):
    """The technology or block via that a via shape places."""
    return shape.getTechVia() or shape.getVia()
