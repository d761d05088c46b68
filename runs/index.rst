Runs
====

Each row is one run of the flow from a committed state. Slack is setup slack at SS with the
constraints of mode ``func``. Until the clock trees are built, hold is judged with ideal clocks and
slack with wires estimated from the placement. Overflow and DRC count stay empty until a level is
routed. Area is the die, with the cell area (standard cells and taps) beside it.

=====  ==========  ======  =================  ========  ========  ==========  ========  =====  =======================  ==============
Run    Commit      Level   Stage reached      WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC    Area (um2)               Record
=====  ==========  ======  =================  ========  ========  ==========  ========  =====  =======================  ==============
R1     54c8013     tile    detailed place     0 (+56)   0         --          --        --     1,820 die, 1,097 cells   r01-trial.rst
R2     54c8013     top     detailed place     0 (+76)   0         0 (ideal)   --        --     44,712 die               r01-trial.rst
R3     4e5969f     tile    detailed place     0 (+56)   0         --          --        --     1,820 die, 1,097 cells   r02-ci.rst
R4     4e5969f     top     detailed place     0 (+101)  0         0 (ideal)   --        --     44,712 die               r02-ci.rst
R5     7e4707d     tile    GDS, sign-off      0 (+31)   0         +13 (FF)    0         0      1,820 die, 1,153 cells   r03-tile-signoff.rst
R6     d0ce42c     top     GDS, sign-off      0 (+58)   0         +16 (FF)    0         3,576  44,712 die               r04-top-signoff.rst
R7     6769ef4     tile    GDS, sign-off      0 (+37)   0         +17 (FF)    0         0      2,009 die, 1,150 cells   r05-full-pass.rst
R8     6769ef4     top     GDS, sign-off      0 (+50)   0         +18 (FF)    0         0      48,457 die               r05-full-pass.rst
R9     4b67e40     top     GDS, sign-off      0 (+50)   0         +18 (FF)    0         0      48,457 die               r05-full-pass.rst
R10    3ec2c48     tile    GDS, sign-off      0 (+37)   0         +17 (FF)    0         0      2,009 die, 1,150 cells   r05-full-pass.rst
R11    3ec2c48     top     GDS, sign-off      0 (+50)   0         +18 (FF)    0         0      48,457 die               r05-full-pass.rst
R12    eefa33f     both    make signoff       0 (+37)   0         +17 (FF)    0         0      tile 2,009, top 48,457   r05-full-pass.rst
R13    8a89d6e     tile    GDS, sign-off      0 (+37)   0         +17 (FF)    0         0      2,009 die, 1,150 cells   r06-closure.rst
R14    8a89d6e     top     GDS, sign-off      0 (+50)   0         +18 (FF)    0         0      48,457 die               r06-closure.rst
R15    1561c79     both    make signoff       0 (+37)   0         +17 (FF)    0         0      tile 2,009, top 48,457   r06-closure.rst
R16    f3895b5     tile    sign-off, release  0 (+37)   0         +17 (FF)    0         0      2,009 die, 1,150 cells   r06-closure.rst
R17    f3895b5     top     sign-off, release  0 (+50)   0         +18 (FF)    0         0      48,457 die               r06-closure.rst
R18    0f33f0c     both    make signoff       0 (+37)   0         +17 (FF)    0         0      tile 2,009, top 48,457   r07-release.rst
R19    e833052     both    make signoff       0 (+37)   0         +17 (FF)    0         0      tile 2,009, top 48,457   r07-release.rst
R20    e833052     tile    sign-off, release  0 (+37)   0         +17 (FF)    0         0      2,009 die, 1,150 cells   r07-release.rst
R21    e833052     top     sign-off, release  0 (+50)   0         +18 (FF)    0         0      48,457 die               r07-release.rst
R22    817f813     tile    ECO, sign-off      0 (+35)   0         +16 (FF)    0         0      2,009 die, 1,157 cells   r08-eco.rst
R23    817f813     top     ECO, sign-off      0 (+50)   0         +18 (FF)    0         0      48,457 die               r08-eco.rst
R24    87f449e     both    ECO, own checks    0 (+42)   0         +16 (FF)    --        --     tile 2,009, top 48,457   r08-eco.rst
R25    f435722     both    power, IR SS, FF   --        --        --          --        --     --                       r08-eco.rst
R26    87f449e     both    power, IR SS, FF   --        --        --          --        --     --                       r08-eco.rst
R27    d8e2266     tile    sign-off, release  0 (+35)   0         +16 (FF)    0         0      2,009 die, 1,157 cells   r09-release-1.1.rst
R28    d8e2266     top     sign-off, release  0 (+50)   0         +18 (FF)    0         0      48,457 die               r09-release-1.1.rst
R29    d8e2266     both    make signoff       0 (+35)   0         +16 (FF)    0         0      tile 2,009, top 48,457   r09-release-1.1.rst
R30    c74799e     top     sign-off, release  0 (+49)   0         +18 (FF)    0         0      48,457 die               r09-release-1.1.rst
R31    c74799e     both    make signoff       0 (+35)   0         +16 (FF)    0         0      tile 2,009, top 48,457   r09-release-1.1.rst
R32    c74799e     top     power, IR SS, FF   --        --        --          --        --     --                       r09-release-1.1.rst
R33    0cded3a     top     ECO scratch, mute  --        --        --          --        --     2 added, 15 nets, equiv  r10-release-1.2.rst
R34    0cded3a     top     ECO scratch, mute  0 (+43)   0         +18 (FF)    --        --     10 added, 39 nets        r10-release-1.2.rst
R35    0cded3a     top     ECO scratch, 1.2   0 (+44)   0         +18 (FF)    --        --     7 added, 40 nets         r10-release-1.2.rst
R36    1fae6f1     both    make eco           0 (+44)   0         +18 (FF)    --        --     tile 2,009, top 48,457   r10-release-1.2.rst
R37    bf59d04     top     sign-off, release  0 (+50)   0         +18 (FF)    0         0      FAIL: levels, goals      r10-release-1.2.rst
R38    48d2371     tile    sign-off, release  0 (+35)   0         +16 (FF)    0         0      2,009 die, 1,157 cells   r10-release-1.2.rst
R39    77dbd36     top     sign-off, release  0 (+50)   0         +18 (FF)    0         0      48,457 die               r10-release-1.2.rst
R40    77dbd36     both    make signoff       0 (+35)   0         +16 (FF)    0         0      tile 2,009, top 48,457   r10-release-1.2.rst
R41    48d2371     both    mutants, seeds     --        --        --          --        --     --                       r10-release-1.2.rst
R42    77dbd36     top     power, IR SS, FF   --        --        --          --        --     --                       r10-release-1.2.rst
R43    77dbd36     both    make eco, hashes   --        --        --          --        --     same MD5                 r10-release-1.2.rst
R44    b551ed7     both    bench, 3 periods   --        --        --          --        --     72 of 72 runs pass       r11-bench-2.0.rst
R45    011b71e     top     reset sim, RTL     --        --        --          --        --     3 of 3 pass, 48 fails    r11-bench-2.0.rst
R46    b551ed7     both    mutants, coverage  --        --        --          --        --     all bars, cov 100%       r11-bench-2.0.rst
R50    93e0307     tile    stitched place     0 (+34)   0         --          --        --     2,058 die, 1,133 cells   r12-trial-1ghz.rst
R51    93e0307     tile    routed, flow only  0 (+3)    0         +18 (FF)    --        --     2,058 die, 1,206 cells   r12-trial-1ghz.rst
R52    93e0307     top     stitched place     -264.5    -2,056    --          --        --     49,403 die               r12-trial-1ghz.rst
R53    93e0307     both    ci-flow, equiv,    --        --        --          --        --     all pass                 r12-trial-1ghz.rst
                           early
R54    93e0307     top     routed, flat       0 (+44)   0         +13 (FF)    --        --     flat +3.3, scan_in +83   r12-trial-1ghz.rst
R55    6a6cd73     tile    sign-off timing    0 (+13)   0         +18         --        --     R51's layout, --only     r12-trial-1ghz.rst
R56    6a6cd73     top     sign-off timing    0 (+51)   0         +14         --        --     R54's layout, --only     r12-trial-1ghz.rst
R60    0fe9a81     tile    stitched place     0 (+34)   0         --          --        --     2,058 die, 1,133 cells   r13-timing-2.0.rst
R61    0fe9a81     top     stitched place     -264.5    -2,056    --          --        --     49,403 die               r13-timing-2.0.rst
R62    c5e3f4c     tile    stitched place     0 (+53)   0         --          --        --     2,058 die, 1,144 cells   r13-timing-2.0.rst
R63    1ea274d     tile    stitched place     0 (+51)   0         --          --        --     2,107 die, 1,146 cells   r13-timing-2.0.rst
R64    d1e9431     tile    stitched place     0 (+57)   0         --          --        --     2,107 die, 1,154 cells   r13-timing-2.0.rst
R65    several     tile    place, densities   0 (+28)   0         --          --        --     15 placements            r13-timing-2.0.rst
R66    d1e9431     top     stitched place     -278.9    -2,096    --          --        --     50,363 die               r13-timing-2.0.rst
R67    c5e3f4c     top     stitched place     -270.5    -2,101    --          --        --     49,403 die               r13-timing-2.0.rst
R68    65fbc81     top     stitched place     -280.0    -2,098    --          --        --     50,363 die               r13-timing-2.0.rst
R69    several     tile    equivalence        --        --        --          --        --     5 pass, 1 undecided      r13-timing-2.0.rst
R70    0fe9a81     top     stitched place,    -264.5    -2,056    +13 (FF)    --        --     flow +44, sign-off +51   r14-scan-route.rst
                           routed
R71    ed12706     top     stitched place     0 (+83)   0         --          --        --     49,403 die               r14-scan-route.rst
R72    ed12706     top     routed, flow only  0 (+20)   0         +14 (FF)    --        --     scan_in +52 to +159      r14-scan-route.rst
R73    55b27ad     top     routed, flow only  0 (+72)   0         +16 (FF)    --        --     scan_in +164 to +177     r14-scan-route.rst
R74    55b27ad     top     sign-off timing    0 (+79)   0         +15         --        --     R73's layout, --only     r14-scan-route.rst
R75    0fe9a81     both    GDS, drop at TT,   0 (+3)    0         +18 (FF)    0         0      tile 4.03 mV, top 6.59   r15-grid-2.0.rst
                           SS, FF                                                              mV at FF
R76    113362e     tile    drop at TT, trial  --        --        --          --        --     1.74 mV, R75's layout    r15-grid-2.0.rst
R77    0ef30de     tile    routed, trial      0 (+16)   0         +18 (FF)    0         0      1.66 mV, 1.56 at 5.4 um  r15-grid-2.0.rst
R78    d6c2f42,    both    GDS, drop at TT,   0 (+16)   0         +18 (FF)    0         0      tile 1.99 mV, top        r15-grid-2.0.rst
       c3e93ec             SS, FF                                                              3.47 mV at FF
R79    b6a8ba3     both    floorplans, trial  --        --        --          --        --     20 landings, 1.21 mV     r15-grid-2.0.rst
R57    0fe9a81     both    make signoff,      0 (+13)   0         +18 (FF)    0         0      FAIL: record, ir at SS   r17-full-pass-2.0.rst
                           baseline                                                            and FF
R80    c31fd82     tile    stitched place,    0 (+58)   0         --          --        --     density 0.70 to 0.61     r16-outline-2.0.rst
                           densities
R81    0dc7fa1     tile    placement          --        --        --          --        --     57.95% placed            r16-outline-2.0.rst
R82    725c4c0     both    stitched place     0 (+50)   0         --          --        --     tile 2,162, top 51,449   r16-outline-2.0.rst
R83    7d27829     both    make signoff       0 (+5)    0         +12 (FF)    0         0      FAIL: record, levels,    r17-full-pass-2.0.rst
                                                                                               stand-in, view arcs
R84    7d27829     tile    sign-off, record   0 (+5)    0         +12 (FF)    0         0      PASS, 2,162 die          r17-full-pass-2.0.rst
R85    92ac219     top     GDS, sign-off,     0 (+83)   0         +16 (FF)    0         0      PASS, 51,449 die         r17-full-pass-2.0.rst
                           record
R86    359a0a1     both    mutants, seeds     --        --        --          --        --     all bars pass            r17-full-pass-2.0.rst
R87    a8c2637     both    mutants, all       --        --        --          --        --     1 new survivor (top 13)  doc/mutants.rst
                           draws
R88    a8c2637     top     bench, HB2 sums    --        --        --          --        --     0 hits in tile 12        doc/mutants.rst
R89    a8c2637     tile    unit bench, HB2    --        --        --          --        --     kills bit 2 stuck at 0   doc/mutants.rst
R90    92ac219     both    drop, own checks   +29 flat  0         +17 (FF)    --        --     drop, skew pass; view    r17-full-pass-2.0.rst
                                                                                               arcs fail
R91    d1b584e     both    make signoff       0 (+5)    0         +12 (FF)    0         0      PASS both; view arcs     r17-full-pass-2.0.rst
                                                                                               fail
R92    d1b584e     both    own-check tests    --        --        --          --        --     2 stale cases fixed      r17-full-pass-2.0.rst
R93    beb42be     tile    sign-off, stopped  0 (+56)   0         +15 (FF)    0         0      scan_in minimum 50 ps    r19-release-2.0.rst
R94    3886b8d     tile    sign-off, record   0 (+56)   0         +15 (FF)    0         0      PASS, 2,162 die          r19-release-2.0.rst
R95    dac7d9e     top     GDS, sign-off      0 (+81)   0         +17 (FF)    0         3      FAIL routing (M2 EOL)    r19-release-2.0.rst
R96    dac7d9e     both    flat timing        0 (+56)   0         +17 (FF)    --        --     drop run stopped         r19-release-2.0.rst
R97    2d24223     top     GDS, sign-off      0 (+81)   0         +17 (FF)    0         0      PASS, 51,449 die         r19-release-2.0.rst
R98    2d24223     both    drop, own checks   +56 flat  0         +17 (FF)    --        --     all pass, view arcs 0    r19-release-2.0.rst
R99    2d24223     both    own-check tests    --        --        --          --        --     every case as expected   r19-release-2.0.rst
R100   beb42be     top     placed, equiv      0 (+103)  0         0 (ideal)   --        --     exit 4, no tile view     r18-equiv-top.rst
R101   d573f61     top     equiv test         --        --        --          --        --     good case stalled        r18-equiv-top.rst
R102   3f3c417     both    equiv, equiv test  --        --        --          --        --     both pass, 6 of 6 cases  r18-equiv-top.rst
R103   b110e2d     tile    sign-off, release  0 (+56)   0         +15 (FF)    0         0      PASS, release            r19-release-2.0.rst
R104   b110e2d     top     sign-off, release  0 (+81)   0         +17 (FF)    0         0      PASS, release            r19-release-2.0.rst
R105   b110e2d     both    make signoff       0 (+56)   0         +15 (FF)    0         0      PASS both, exit 0        r19-release-2.0.rst
R106   b110e2d     both    CI                 --        --        --          --        --     passed, 16 min           r19-release-2.0.rst
R107   e4a3a80     top     ring bench, RTL    --        --        --          --        --     161 of 1008 cases fail   r20-ring-reset.rst
                           of 3465daf
R108   e4a3a80     top     ring bench         --        --        --          --        --     1008 of 1008 pass        r20-ring-reset.rst
R112   d258729     top     ring bench, rule   --        --        --          --        --     e83ba26 fails d -4       r20-ring-reset.rst
R109   94b8c3b     both    make signoff       0 (+33)   0         +18 (FF)    0         0      PASS tile, top but       r21-release-2.1.rst
                                                                                               record; own checks pass
R110   94b8c3b     top     sign-off, record   0 (+33)   0         +18 (FF)    0         0      PASS, 51,449 die         r21-release-2.1.rst
R113   3c31343     top     trial report       0 (+41)   0         --          --        --     HB1 +40.5, below +50     r21-release-2.1.rst
R111   8b05d0a     top     sign-off, release  0 (+33)   0         +18 (FF)    0         0      PASS, release            r21-release-2.1.rst
R114   3c31343     tile    sign-off, release  0 (+56)   0         +15 (FF)    0         0      PASS, release            r21-release-2.1.rst
R115   a762a52     both    CI                 --        --        --          --        --     passed, 18 min           r21-release-2.1.rst
R116   a762a52     both    make signoff       0 (+33)   0         +15 (FF)    0         0      PASS both, exit 0        r21-release-2.1.rst
R117   cdd0c6a     both    own-check tests    --        --        --          --        --     every case as expected   r21-release-2.1.rst
R118   10f37a8     both    CI                 --        --        --          --        --     passed, 17 min           r21-release-2.1.rst
R119   473e87d     both    CI                 --        --        --          --        --     passed, 18 min           r22-interface-2.1.rst
=====  ==========  ======  =================  ========  ========  ==========  ========  =====  =======================  ==============
