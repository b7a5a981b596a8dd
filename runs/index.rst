.. ===========================================================================
.. index.rst : table of the implementation runs
.. ===========================================================================

======================
Borba-D2D Run Table
======================

Each run that decided something has a record in this folder. The following
table gives its stage and main figures. Setup figures are at SS with 5% OCV
and 27 ps uncertainty, hold at FF, with typical-only SRAM views, so they are
estimates. Runs that reached sign-off give its figures from extracted
parasitics, and the others the flow's, on estimated wires. DRC counts the
violations after detailed route, and where sign-off's deck found more, its
markers in the windows drawn. A dash means that the run did not measure the
figure.

===== ========================== =============== ========== ========== ========= ======== ===== ===================
Run   Level and change           Stage reached   WNS (ps)   TNS (ns)   Hold (ps) Overflow DRC   Area
===== ========================== =============== ========== ========== ========= ======== ===== ===================
001   link, channel blockages    placement       --         --         --        --       --    49.4% utilization
002   link, serial CRC           placement       -385       -28.8      -30       --       --    49.4% utilization
002   link, masked CRC           placement       -67        -2.05      -30       --       --    48.2% utilization
003   link, first clock tree     clock tree      -9.8       -0.07      -13.8     --       --    --
004   top, trial views           placement fail  -476       -302       --        --       --    79.7% utilization
005   top, PHY buffer strip      placement       -53.7      -0.86      +3.3      --       --    80.8% utilization
006   link, port register window clock tree      -27.1      -5.68      -19.8     --       --    53.9% (7,098 um2)
007   link, DESKEW_DEPTH 6       placement       -5.45      -0.18      --        --       --    47.4% of 14,197 um2
008   top, clock tree views      placement       0          0          +4.4      --       --    82.1% utilization
009   link, first routing        detailed route  +0.14      --         -20.0     0        0     51.4% (7,294 um2)
010   top, clock tree, routing   route, stopped  -61.5      -4.74      -5.85     0        5670  81.2% utilization
011   link, scan chains          global route    -5.8       --         -51.2     0        --    52.5% (7,579 um2)
012   link, 117 x 131 um         sign-off        -8.4       -0.045     -5.1      0        0     51.4% (7,597 um2)
013   link, SRAM clock buffers   global route    --         --         -17.7     0        --    50.8% (7,511 um2)
014   top, 1,010 x 153 um        sign-off        -9.3       -1.16      -1.8      0        0     82.6% utilization
015   top, grid and repairs      global route    -4.3       -0.06      +9.9      0        --    82.7% utilization
016   link, grid over macros     global route    -24.3      -0.49      -15.6     0        --    50.9% utilization
017   link, make signoff         sign-off        +0.6       0          -9.1      0        0     50.8% (7,511 um2)
017   top, make signoff          sign-off        +1.0       0          -20.7     0        0     82.6% utilization
018   link, SRAM clock branches  global route    -0.14      -0.14      -23.7     0        --    51% (7,521 um2)
019   link, make signoff         sign-off        -2.8       -0.009     -13.4     0        0     51% (7,521 um2)
019   top, make signoff          sign-off        -39.8      -0.39      -11.5     0        2804  83% utilization
020   link, net names apart      sign-off        -2.8       -0.009     -13.4     0        0     51% (7,521 um2)
021   link, supply vias at SRAMs sign-off        -2.8       -0.009     -13.4     0        0     51% (7,521 um2)
022   top, 1,010 x 145.26 um     sign-off        -41.3      -1.35      -6.1      0        0     87% utilization
023   link, late change ECO      route, stopped  -70.0      --         -18.7     --       --    52.4% placed
024   top, repair after route    route, failed   -1.1       --         -2.8      --       --    87% utilization
025   link, PHY window, repair   sign-off        +2.7       0          -0.66     0        0     50.9% (7,521 um2)
026   top, clock and control     global route    +0.1       --         0         0        --    87% utilization
027   link, hold by slower Vt    sign-off PASS   +2.7       0          +1.1      0        0     50.9% (7,521 um2)
028   link, clean checkout       sign-off PASS   +2.7       0          +1.1      0        0     50.9% (7,521 um2)
029   top, trees, clean checkout global route    +14.7      0          +10.1     0        --    87% utilization
030   link, make signoff         sign-off PASS   +2.7       0          +1.1      0        0     50.9% (7,521 um2)
030   top, first route of trees  sign-off        +1.8       0          -5.0      0        0     87.1% utilization
030   top, hold margin 20 ps     sign-off        -9.6       -0.23      -12.5     0        --    87% utilization
030   top, margin on registers   sign-off        +2.8       0          -5.9      0        0     87.2% utilization
030   link, ECO held route       route, stopped  --         --         --        --       --    52.4% placed
031   top, repair, held route    sign-off        -56.8      -0.34      -28.3     0        --    87.2% utilization
031   top, held route, clocks    sign-off        -54.1      -0.21      met       0        262   87.2% utilization
031   top, fresh global route    sign-off        -89.6      -0.58      -25.3     0        --    87.2% utilization
031   top, own global route      sign-off        -5.1       -0.005     met       0        --    87.2% utilization
031   top, Vt after the route    sign-off PASS   +5.5       0          +4.0      0        0     87.2% utilization
031   link, ECO full route       sign-off        -431.0     -18.92     -16.3     20       0     --
032   top, trunk Vt after route  sign-off PASS   +5.5       0          +4.0      0        0     87.2% utilization
032   flat, trunk Vt             flat timing     -5.4       -0.23      +1.3      --       --    --
032   link, ECO second route     route, stopped  -82.0      --         -12.3     94       276   --
032   link, ECO repair, padding  route, partial  -82.0      --         -12.3     79       4     --
033   link, ECO second route     route, stopped  --         --         --        79       1     --
033   link, ECO route to 36 iter route, 1 marker -279.1     --         -15.0     79       1     --
033   link, ECO mend of marker   route, failed   --         --         --        --       1127  --
034   link, make signoff b8d6038 sign-off PASS   +2.7       0          +1.1      0        0     50.9% (7,521 um2)
034   top, make signoff b8d6038  sign-off PASS   +5.5       0          +4.0      0        0     87.2% utilization
034   flat, make signoff b8d6038 flat timing     -5.4       -0.23      +1.3      --       --    --
034   link, ECO guided route     route, stopped  --         --         --        --       1224  --
034   link, ECO padding          global, stopped --         --         --        --       --    --
034   link, ECO even spread      global route    -73.1      --         -13.2     0        --    --
034   link, ECO spread, route 1  route           -84.0      --         -12.6     0        0     --
034   link, ECO guided 2nd route route and Vt    -52.3      --         -10.2     --       0     --
034   link, ECO sign-off         sign-off        -60.6      -0.49      -8.5      --       0     53.35% utilization
035   link, empty build f459ed3  sign-off PASS   +2.7       0          +1.1      0        0     50.9% (7,521 um2)
035   top, empty build f459ed3   sign-off PASS   +5.5       0          +4.0      0        0     87.2% utilization
035   flat, empty build f459ed3  flat timing     -5.4       -0.23      +1.3      --       --    --
035   link, ECO, empty build     sign-off OPEN   -60.6      -0.49      -8.5      --       0     53.35% utilization
035   top with ECO partition     sign-off FAIL   +2.7       0          +3.9      --       0     87.2% utilization
035   flat, ECO levels           flat timing     -19.0      -0.14      -8.5      --       --    --
035   link, ECO fix step         route, stopped  +3.1       --         -10.2     --       2969  --
036   link, release 94efb9e      sign-off PASS   +2.7       0          +1.1      0        0     50.9% (7,521 um2)
036   top, release 94efb9e       sign-off PASS   +5.5       0          +4.0      0        0     87.2% utilization
036   flat, release 94efb9e      flat timing     -5.4       -0.23      +1.3      --       --    --
036   link, ECO, release         sign-off OPEN   -60.6      -0.49      -8.5      --       0     53.35% utilization
036   top with ECO, release      sign-off OPEN   +2.7       0          +3.9      --       0     87.2% utilization
036   flat, ECO levels, release  flat timing     -19.0      -0.14      -8.5      --       --    --
037   link, RTL mends            sign-off FAIL   -3.2       -0.02      +1.0      0        0     51.0% utilization
037   link, setup Vt step        sign-off PASS   +1.0       0          +1.0      0        0     51.0% utilization
037   top, RTL mends             sign-off PASS   +10.5      0          +3.3      0        0     87.2% utilization
037   flat, RTL mends            flat timing     +3.4       0          -7.4      --       --    --
038   link, ECO on run 037       sign-off FAIL   -55.8      -0.13      -8.0      --       0     53.06% utilization
038   link, ECO patch 78a10c5    placement       -34.6      --         -10.2     --       --    --
038   link, ECO fix step trial   route, stopped  --         --         --        --       577   --
038   link, ECO repair b2e4e4f   sign-off OPEN   -17.7      -0.05      +1.0      --       0     52.96% utilization
038   link, ECO fix step aa216b8 route, stopped  --         --         --        --       598   --
038   top with ECO partition     sign-off FAIL   +10.5      0          +1.2      --       0     87.2% utilization
038   flat, ECO levels           flat timing     -15.6      -0.20      -9.0      --       --    --
039   link, ECO sizing (039a)    route, stopped  --         --         --        --       143   --
039   link, ECO clocks (039b)    sign-off OPEN   +0.2       0          +1.6      --       0     52.96% utilization
039   link, ECO window (039c)    route, failed   --         --         --        --       1     --
039   top with ECO partition     sign-off OPEN   +10.5      0          -0.12     --       0     87.2% utilization
039   flat, ECO levels           flat timing     +2.1       0          -10.4     --       --    --
040   link, ECO flags (55ef95a)  sign-off FAIL   -0.44      -0.0005    +1.8      --       0     52.96% utilization
040   link, ECO Vt (411e752)     sign-off PASS   +3.7       0          +1.8      --       0     52.96% utilization
040   top with ECO partition     sign-off PASS   +10.5      0          +2.4      --       0     87.2% utilization
040   flat, ECO levels           flat timing     +10.5      0          -8.2      --       --    --
040   flat, frozen levels        flat timing     +3.4       0          -7.4      --       --    --
===== ========================== =============== ========== ========== ========= ======== ===== ===================
