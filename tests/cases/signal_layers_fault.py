# Bad input for the signal layer check: a 20 um TopMetal1 wire joined to the routing of the first
# routed signal net, from the first point of that net's wire.
layer = block.getDataBase().getTech().findLayer("TopMetal1")
target = next(net for net in block.getNets()
              if net.getSigType() == "SIGNAL" and not net.isSpecial() and net.getWire() is not None)
decoder = odb.dbWireDecoder()
decoder.begin(target.getWire())
while decoder.next() not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
    pass
x, y = decoder.getPoint()[:2]
units = block.getDbUnitsPerMicron()

# the new wire is drawn on a scratch net and then appended, since a net holds only one wire
scratch = odb.dbNet_create(block, "signal_layers_scratch")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire_create(scratch))
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 20 * units, y)
encoder.end()
target.getWire().append(scratch.getWire())
odb.dbNet_destroy(scratch)
print(f"signal layers: case adds TopMetal1 at {x / units:.3f} {y / units:.3f} um to {target.getName()}")
