# Release 1.4's ECO: the layers that the change may use
# The change's wires need M1 to M4: the spares' tie nets that the edit takes pins from already run
# on M4, and every new and tapped net was chosen among nets with no wire above M4. V4 and every
# layer above it keep release 1.3's wires, vias and fill.
set eco_top_routing_layer M4
set eco_first_held_layer V4
