run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
trial-synthesis-tile-notches2,synthesis,-160.1,-13451,,,,12312.7
trial-synthesis-tile-notches1,synthesis,-259.4,-17663,,,,6281.0
trial-synthesis-top,synthesis,-72.8,-10440,,,,5630.1
place-tile-without-vt-swap,place,-252.4,-218488,,,,6937.8
place-tile-first,place,-174.5,-164447,,,,6975.3
place-top-chains-north-south,place,-422.1,-69159,,,,7141.6
place-top-chains-east-west,place,-173.7,-50750,,,,7191.6
place-top-first,place,-142.3,-41489,,,,7094.7
synthesis-tile-aim-1,synthesis,-85.4,-22560,,,,6561.1
synthesis-tile-aim-0.86,synthesis,-13.7,-19,,,,6609.5
synthesis-top-aim-1,synthesis,-139.7,-10622,,,,10257.2
synthesis-top-aim-0.86,synthesis,4.4,0,,,,10406.1
place-tile-default-price,place,-72.4,-12167,,,,7287.9
place-tile-period-price,place,-18.9,-19,,,,7460.8
place-tile-chain-order,place,15.6,0,,,,7457.3
place-tile-slvt-cap,place,15.7,0,,,,7457.3
place-tile-scan-ends,place,8.0,0,,,,7391.5
place-top-regions,place,-222.2,-10869,,,,8693.9
place-top-power-recovery,place,-249.5,-28986,,,,8601.6
place-top-scan-ends,place,-141.7,-6801,,,,8703.3
place-top-copies-in-bands,place,-218.0,-14612,,,,9533.6
place-top-copies-free,place,-189.5,-30094,,,,9364.2
place-top-arbiter-centre,place,-444.7,-3033,,,,9447.3
place-top-long-nets,place,-289.4,-525,,,,9366.5
place-top-return-centre,place,-57.0,-453,,,,9377.7
global-route-top-return-centre,global route,-393.1,-39226,,0,,9377.7
cts-tile-hold-first,cts,0.1,0,-16.3,,,7462.3
cts-tile-hold-setup-order,cts,-8.1,-8,0.0,,,7416.1
route-tile-side-110,route,1.0,0,0.7,0,0,7420.3
route-tile-side-107,route,1.0,0,-2.6,0,0,7381.1
route-tile-port-buffers,route,2.7,0,-3.3,0,0,7597.4
place-top-split-polyphase,place,4.1,0,,,,9787.3
global-route-top-layer-values,global route,-82.7,-1832,,0,,9787.3
global-route-top-layer-values-repaired,global route,-15.9,-50,,0,,10592.2
place-top-rules-at-placement,place,0.3,0,,,,9284.0
global-route-top-rules-at-placement,global route,-124.2,-4839,,0,,9284.0
global-route-top-rules-at-placement-repaired,global route,-50.8,-530,,0,,10592.3
cts-top-sram-own-buffer,cts,-131.9,-68320,0.0,,,10577.8
global-route-top-aim-crosstalk,global route,-582.5,-1357642,,,,9603.3
global-route-top-aim-without-crosstalk,global route,70.7,0,6.2,,,9603.3
route-top-off-track-global-route,route,-3.0,-5,6.6,3383,83178,10266.9
cts-top-library-hold,cts,27.5,0,6.1,,,9603.3
global-route-top-without-noise-cures,global route,17.1,0,8.2,0,,9683.7
route-top,route,12.4,0,8.7,0,0,9683.7
route-top-capture-mode,route,5.1,0,8.3,0,0,9510.7
route-top-reset-bypass-and-grid,route,4.5,0,7.2,0,0,9513.4
global-route-top-grid-over-every-sram,global route,-118.0,-585.3,4.9,8885,,9806.2
route-top-dense-register-file,route,9.4,0,8.1,0,0,9610.4
route-top-setup-margin,route,22.0,0,8.1,0,0,9495.4
route-top-multiplexer-feed,route,-3.7,-3.7,7.8,0,0,9526.3
eco-top-hold-cells-and-margins,eco,10.4,0,10.0,0,0,9525.3
synthesis-top-twiddle-tables,synthesis,-34.2,-97.1,,,,10728.4
cts-top-own-tile-tree,cts,11.0,0,5.6,,,9275.2
eco-top-tile-tree-balanced-on-routes,eco,14.8,0,10.1,,0,9481.2
cts-top-fabric-clock-beside-fabric,cts,2.7,0.0,6.0,,,9235.3
eco-top-fabric-feed-among-core-delays,eco,-0.0,0.0,10.1,,0,9378.7
route-tile-clock-gates,route,0.4,0,6.6,0,0,7759.8
route-tile-scan-enable-multicycle,route,2.4,0,6.2,0,0,7503.5
eco-top-clock-gates,eco,9.3,0,10.4,,0,9448.0
eco-top-sram-clock-gates,eco,-0.0,0,9.6,,0,9372.8
eco-top-selects-free-clock-slew-margin,eco,14.9,0,8.4,,0,9533.8
eco-top-test-mode-tree-strong,eco,21.0,0,10.0,,0,9619.4
eco-top-slow-clock-leaf,eco,20.7,0,9.7,,0,9619.6
spares-tile-first,route,6.7,0,8.1,,0,7597.0
spares-top-third,finish,-3.0,-3.0,10.1,,0,9568.5
spares-top-fourth,finish,15.7,0,10.2,,0,9721.4
release12-tile,finish,0.6,0.0,5.3,,0,7585.3
release12-top,finish,-0.0,0.0,10.1,,0,9746.3
release121-tile,finish,0.6,0.0,5.3,,0,7585.3
release121-top,finish,-0.0,0.0,8.4,,0,9883.0
