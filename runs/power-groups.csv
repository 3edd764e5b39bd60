level,unit,group,before_flops,before_gated,before_load_share,before_flop_mw,before_clock_mw,before_clock_only_mw,before_free_flops,before_free_clock_only_mw,after_flops,after_gated,after_load_share,after_flop_mw,after_clock_mw,after_clock_only_mw,after_free_flops,after_free_clock_only_mw,change_flop_mw,change_clock_mw,change_mw
nbic_tile,notch,coefficient sets in use,960,0,0.00533805,1.58929,0.629269,1.57052,960,1.57052,960,960,0.00533805,0.100744,0.0487346,0.0814491,0,0,-1.48854,-0.580534,-2.06908
nbic_tile,notch,next coefficient set,160,0,0.00584519,0.248328,0.104528,0.245685,160,0.245685,160,160,0.00584519,0.062657,0.0443667,0.0594147,0,0,-0.185671,-0.0601617,-0.245833
nbic_tile,notch,zero section datapath,556,556,0.271317,1.03613,0.234142,0.609005,0,0,556,556,0.271317,1.02389,0.23788,0.59637,0,0,-0.0122436,0.00373884,-0.00850475
nbic_tile,notch,numerator stage 1 datapath,524,524,0.270066,0.981082,0.221644,0.570604,0,0,524,524,0.270066,0.966817,0.232079,0.563204,0,0,-0.0142645,0.0104354,-0.00382916
nbic_tile,notch,numerator stage 2 datapath,588,588,0.288861,1.14477,0.243308,0.647091,0,0,588,588,0.288861,1.10911,0.253919,0.630737,0,0,-0.0356597,0.0106114,-0.0250483
nbic_tile,notch,numerator stage 3 datapath,652,652,0.293389,1.25815,0.269346,0.711722,0,0,652,652,0.293389,1.22808,0.272838,0.696861,0,0,-0.0300788,0.00349199,-0.0265868
nbic_tile,notch,pole recursion datapath,660,660,0.284093,1.26046,0.276068,0.72053,0,0,660,660,0.284093,1.22879,0.280415,0.703869,0,0,-0.0316754,0.00434747,-0.0273279
nbic_tile,notch,section output and pipeline tags,113,112,0.252106,0.265515,0.0481627,0.135209,1,0.00150484,113,112,0.252106,0.239535,0.0519047,0.129617,1,0.00150857,-0.0259796,0.00374198,-0.0222376
nbic_tile,notch,tracking loop state,357,0,0.0152276,0.576893,0.222675,0.560399,357,0.560399,357,350,0.0152276,0.0626165,0.0518388,0.0454642,7,0.0111832,-0.514276,-0.170836,-0.685113
nbic_tile,notch,coefficient lookup,341,0,0.0670187,0.633259,0.21205,0.557604,341,0.557604,341,336,0.0670187,0.186137,0.0937055,0.107221,5,0.00791215,-0.447122,-0.118344,-0.565466
nbic_tile,notch,radius powers,124,0,0.000264445,0.204989,0.071431,0.204517,124,0.204517,125,124,0.000265972,0.00337064,0.00988128,0.00313205,1,0.00162786,-0.201618,-0.0615497,-0.263168
nbic_tile,notch,load sequencer,55,0,0.00013663,0.0893012,0.0313847,0.0892035,55,0.0892035,55,55,0.00013663,0.0158875,0.0122767,0.0158373,0,0,-0.0734137,-0.0191079,-0.0925216
nbic_tile,meters,pair power,149,0,0.294171,0.36838,0.0901277,0.231132,149,0.231132,149,0,0.294171,0.361415,0.116087,0.229617,149,0.229617,-0.00696483,0.0259596,0.0189948
nbic_tile,meters,power meter state,185,0,0.0980448,0.340469,0.110157,0.287516,185,0.287516,185,80,0.0980448,0.219458,0.0879339,0.163127,105,0.162474,-0.121011,-0.022223,-0.143234
nbic_tile,control,depth float conversion,44,0,0.00151638,0.0680692,0.0259194,0.0678612,44,0.0678612,44,0,0.00151638,0.0680491,0.0370928,0.0678379,44,0.0678379,-2.01048e-05,0.0111734,0.0111533
nbic_tile,control,register file and control port,190,0,0.000149813,0.311653,0.108466,0.311411,190,0.311411,190,109,0.000149813,0.13282,0.0643436,0.13258,81,0.131234,-0.178833,-0.0441226,-0.222955
nbic_tile,shell,input pair register,49,0,0.315763,0.141303,0.0293837,0.0827005,49,0.0827005,49,0,0.315763,0.135631,0.0344702,0.0801505,49,0.0801505,-0.00567163,0.00508647,-0.000585167
nbic_tile,shell,output pair register,49,0,0.31917,0.116759,0.0296488,0.0775335,49,0.0775335,49,0,0.31917,0.116079,0.0370361,0.077156,49,0.077156,-0.000679894,0.00738729,0.00670739
nbic_tile,shell,idle flush control,15,0,0.00262633,0.0242459,0.00881207,0.024129,15,0.024129,15,0,0.00262633,0.0241536,0.0103179,0.0240421,15,0.0240421,-9.23027e-05,0.0015058,0.00141349
nbic_tile,shell,reset copies,5,0,0.000227716,0.00856406,0.00298137,0.00852984,5,0.00852984,5,0,0.000227716,0.00820624,0.00483764,0.0081985,5,0.0081985,-0.00035781,0.00185627,0.00149846
nbic_tile,test,scan lockup latches,8,4,0.198113,0.0104207,0.0239158,0.00587143,4,0.00380229,39,35,0.0647239,0.0148821,0.047271,0.0094475,4,0.00399046,0.00446141,0.0233552,0.0278166
nbic_top,monitor,FFT delay-line registers,4064,0,0.0655047,7.06869,2.29022,6.43249,4064,6.43249,4064,0,0.0655047,7.05941,2.3452,6.41996,4064,6.41996,-0.00927237,0.0549773,0.0457049
nbic_top,monitor,FFT first stage,223,0,0.0718542,0.396403,0.130393,0.34954,223,0.34954,223,0,0.0718542,0.393867,0.143921,0.344344,223,0.344344,-0.00253556,0.0135282,0.0109927
nbic_top,monitor,FFT butterflies,634,0,0.0944254,1.16439,0.369339,1.00187,634,1.00187,634,0,0.0944254,1.15572,0.373815,0.995693,634,0.995693,-0.0086695,0.00447562,-0.00419389
nbic_top,monitor,FFT twiddle multipliers,1866,0,0.0861712,3.54368,1.09691,3.05518,1866,3.05518,1866,0,0.0861712,3.48094,1.10702,2.99547,1866,2.99547,-0.0627369,0.0101007,-0.0526363
nbic_top,monitor,FFT control,20,0,0.124094,0.0370831,0.0154143,0.0302487,20,0.0302487,20,0,0.124094,0.0368672,0.013996,0.0302136,20,0.0302136,-0.000215945,-0.00141829,-0.00163424
nbic_top,monitor,polyphase sample transport,384,0,0.11317,0.736732,0.22296,0.607681,384,0.607681,384,0,0.11317,0.719772,0.229036,0.601567,384,0.601567,-0.0169601,0.0060762,-0.0108839
nbic_top,monitor,polyphase window coefficients,220,0,0.0753844,0.458856,0.131988,0.392883,220,0.392883,220,0,0.0753844,0.434541,0.138015,0.374737,220,0.374737,-0.0243149,0.00602643,-0.0182885
nbic_top,monitor,polyphase multiply-add,949,0,0.0798504,1.75185,0.567382,1.50961,949,1.50961,949,212,0.0798504,1.39801,0.496723,1.16581,737,1.14378,-0.353839,-0.070659,-0.424498
nbic_top,monitor,polyphase control,54,0,0.0304591,0.0911864,0.0312476,0.0865278,54,0.0865278,54,1,0.0304591,0.0890485,0.033064,0.0843963,53,0.0843173,-0.00213795,0.00181638,-0.000321573
nbic_top,monitor,bin power,309,0,0.0656722,0.562004,0.183691,0.500664,309,0.500664,309,0,0.0656722,0.551113,0.184878,0.495499,309,0.495499,-0.0108917,0.00118701,-0.00970468
nbic_top,monitor,bin accumulator,90,0,0.00863803,0.148887,0.0539669,0.146624,90,0.146624,90,0,0.00863803,0.147904,0.057698,0.145679,90,0.145679,-0.000983286,0.00373106,0.00274778
nbic_top,monitor,capture control,75,0,0.354928,0.177248,0.0443566,0.111786,75,0.111786,75,0,0.354928,0.182666,0.0465265,0.11174,75,0.11174,0.00541848,0.00216991,0.00758839
nbic_top,monitor,monitor control,65,0,0.00022071,0.104284,0.0383433,0.104197,65,0.104197,65,29,0.00022071,0.0678351,0.0352797,0.0677725,36,0.0573949,-0.0364489,-0.00306359,-0.0395124
nbic_top,monitor,capture bank read registers,256,0,0.0848777,0.455502,0.157036,0.397962,256,0.397962,256,0,0.0848777,0.457992,0.147015,0.397633,256,0.397633,0.00249082,-0.0100211,-0.00753029
nbic_top,monitor,bin bank read registers,64,0,0.000213484,0.104325,0.0376485,0.104272,64,0.104272,64,0,0.000213484,0.10431,0.0395997,0.104253,64,0.104253,-1.5068e-05,0.00195125,0.00193618
nbic_top,monitor,delay line read register,64,0,0.028557,0.108579,0.0371586,0.102815,64,0.102815,64,0,0.028557,0.106656,0.0394814,0.101181,64,0.101181,-0.00192311,0.00232277,0.000399665
nbic_top,monitor,bin read arbiter,50,0,0.000127521,0.0812768,0.0292377,0.0812425,50,0.0812425,50,0,0.000127521,0.0812698,0.0322418,0.0812347,50,0.0812347,-6.95898e-06,0.00300414,0.00299718
nbic_top,allocator,allocator peak search,385,0,0.00628733,0.630331,0.219793,0.624044,385,0.624044,385,138,0.00628733,0.409408,0.160891,0.402769,247,0.398696,-0.220923,-0.0589015,-0.279825
nbic_top,allocator,allocator decision terms,128,0,8.18355e-05,0.204651,0.0770755,0.20459,128,0.20459,128,16,8.18355e-05,0.182237,0.0676676,0.182176,112,0.178461,-0.0224142,-0.00940791,-0.0318222
nbic_top,allocator,allocator sequencer and notch records,197,0,0.00133162,0.315923,0.116086,0.315209,197,0.315209,197,175,0.00133162,0.0760182,0.0384045,0.0750794,22,0.0352542,-0.239905,-0.0776814,-0.317586
nbic_top,samples,sample input registers,392,0,0.476669,1.03453,0.285518,0.580682,392,0.580682,392,0,0.476669,1.05036,0.309667,0.580655,392,0.580655,0.0158368,0.0241488,0.0399855
nbic_top,samples,chain selection tree,346,0,0.484801,1.02811,0.227536,0.51283,346,0.51283,346,0,0.484801,0.975535,0.239242,0.512379,346,0.512379,-0.0525739,0.0117065,-0.0408674
nbic_top,samples,sample distribution resets,25,0,0.000227716,0.0407274,0.0291572,0.0407063,25,0.0407063,25,0,0.000227716,0.040764,0.0293155,0.0407439,25,0.0407439,3.66124e-05,0.00015829,0.000194903
nbic_top,control,tile bus stages,600,0,0.000250867,0.970476,0.47438,0.9699,600,0.9699,600,328,0.000250867,0.444463,0.333377,0.443823,272,0.443368,-0.526013,-0.141003,-0.667017
nbic_top,control,tile arbiter,444,0,0.000453381,0.716388,0.25948,0.715676,444,0.715676,444,371,0.000453381,0.124285,0.0655435,0.123596,73,0.11871,-0.592103,-0.193937,-0.786039
nbic_top,control,top register file,111,0,0.000129244,0.179631,0.0646942,0.179564,111,0.179564,111,0,0.000129244,0.179643,0.071309,0.179573,111,0.179573,1.13886e-05,0.00661472,0.00662611
nbic_top,control,AHB slave,47,0,0.00454425,0.022796,0.0246787,0.0226378,47,0.0226378,47,0,0.00454425,0.0225376,0.0178834,0.0223725,47,0.0223725,-0.000258488,-0.00679534,-0.00705383
nbic_top,control,"bridge, fabric side",88,0,0.00766527,0.0428591,0.0456021,0.0422959,88,0.0422959,88,0,0.00766527,0.0424454,0.0318472,0.0418793,88,0.0418793,-0.00041371,-0.0137549,-0.0141686
nbic_top,control,"bridge, core side",89,0,0.00226693,0.145088,0.0543302,0.144421,89,0.144421,89,0,0.00226693,0.143821,0.0597861,0.143194,89,0.143194,-0.00126744,0.00545595,0.00418852
nbic_top,control,reset synchronizers,4,0,0.000497994,0.00463593,0.00219121,0.00458477,4,0.00458477,4,0,0.000497994,0.00452502,0.00207296,0.00450149,4,0.00450149,-0.000110915,-0.000118255,-0.00022917
nbic_top,test,MBIST controller and March engines,740,0,0.000197559,1.20265,0.439895,1.20209,740,1.20209,740,261,0.000197559,0.779315,0.330332,0.778736,479,0.776768,-0.423339,-0.109562,-0.532901
nbic_top,test,TAP,105,0,0.00011707,0.00653956,0.0109988,0.00650849,105,0.00650849,105,0,0.00011707,0.00662047,0.0117021,0.00655202,105,0.00655202,8.09122e-05,0.000703384,0.000784297
nbic_top,test,scan lockup latches,2,0,0.0327911,0.00209541,0.0109129,0.00156596,2,0.00156596,42,37,0.0197666,0.0119728,0.0324534,0.00595438,5,0.00468755,0.00987744,0.0215406,0.031418
nbic_top,macro,SRAM clock inputs,0,0,,,0.194286,,,,0,0,,,0.0490889,,,,0,-0.145197,-0.145197
nbic_top,macro,tile clock inputs,0,0,,,0.518045,,,,0,0,,,0.449007,,,,0,-0.0690382,-0.0690382
nbic_top,unreached,clock cells that reach no sink,0,0,,,0.0778555,,,,0,0,,,0.0561433,,,,0,-0.0217123,-0.0217123
