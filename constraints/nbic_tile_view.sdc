# nbic_tile for its timing views, with the test controls free
set mode view
source constraints/nbic_tile.sdc
