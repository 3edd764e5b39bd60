# nbic_tile for placement and routing, with the test controls free
set mode impl
source constraints/nbic_tile.sdc
