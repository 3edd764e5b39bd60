run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
trial-synthesis-tile-notches2,synthesis,-160.1,-13451,,,,12312.7
trial-synthesis-tile-notches1,synthesis,-259.4,-17663,,,,6281.0
trial-synthesis-top,synthesis,-72.8,-10440,,,,5630.1
place-tile-without-vt-swap,place,-252.4,-218488,,,,6937.8
place-tile-first,place,-174.5,-164447,,,,6975.3
place-top-chains-north-south,place,-422.1,-69159,,,,7141.6
place-top-chains-east-west,place,-173.7,-50750,,,,7191.6
place-top-first,place,-142.3,-41489,,,,7094.7
