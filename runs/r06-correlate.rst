r06-correlate: the flow's wire estimates against sign-off's extraction
======================================================================

On r05-freeze's database ``base`` the flow's repair after global routing
reached +0.170 ns of setup slack at the slow corner, its own extraction read
-0.95 ns and sign-off read -1.634 ns. This record finds where the three
views part and fixes the flow's view at its cause.

What sign-off extracts
----------------------

Sign-off extracts the routed layout once with the kit's OpenRCX rules, with
20 ohm for each cut of Via1 to Via4, and writes one SPEF per corner that
differs only in its capacitance unit: 1.12 pF at the slow corner, 1 pF at
the typical corner and 0.88 pF at the fast corner. The flow extracts with the
same rules, but with the platform's 2 ohm a via cut and without the corner
scale. Both make its figure optimistic; how much of the gap between -0.95
and -1.634 ns each one gives was not measured.

The flow's estimates at placement and global routing come from the
platform's per-layer values. Fitted by least squares against sign-off's
extraction of 15,019 nets of ``base`` (wire capacitance against each net's
global-route length per layer, taken from the guides), they are wrong in both
directions:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform C (fF/um)
     - Fitted C, typical (fF/um)
     - Platform R (ohm/um)
     - Fitted R (ohm/um)
     - Share of global-route length
   * - Metal2
     - 0.169
     - 0.141
     - 2.54
     - 0.34
     - 19%
   * - Metal3
     - 0.183
     - 0.159
     - 1.54
     - 0.38
     - 30%
   * - Metal4
     - 0.166
     - 0.172
     - 0.63
     - 0.38
     - 25%
   * - Metal5
     - 0.086
     - 0.172
     - 0.68
     - 0.43
     - 26%

Metal5 carries a quarter of the long wires at half its extracted
capacitance, so the largest nets were estimated 16 to 58% low, and weak
drivers on them were left in place. The resistance is four to seven times
too high, which made short nets look slow instead.

Fix
---

``flow/layer_rc.tcl`` replaces the platform's values in every stage
(LAYER_PARASITICS_FILE). It sets the fitted capacitance, raised by 5% for the
long nets, whose extraction sits 5 to 9% above the fit, times 1.12 at the
slow corner and 0.88 at the fast one, the fitted resistance and sign-off's
via resistance.

Correlation on ``base``
-----------------------

Both estimates below are global-route estimates of ``base`` (5_1_grt.odb),
against sign-off's slow-corner extraction of its routed database, all timed
at the slow corner in the functional mode by ``scripts/correlation.tcl``,
one corner loaded.

.. list-table:: 20 worst core setup endpoints, slack in ns
   :header-rows: 1

   * - Endpoint
     - Platform estimate
     - Fitted estimate
     - Sign-off
   * - refine_unit.bank_din[63]
     - +0.049
     - -1.665
     - -1.634
   * - arith_decoder.current_row[5]
     - -0.075
     - -1.299
     - -1.378
   * - arith_decoder.current_row[12]
     - -0.031
     - -1.237
     - -1.366
   * - arith_decoder.current_row[0]
     - -0.109
     - -1.296
     - -1.349
   * - arith_decoder.current_row[27]
     - -0.009
     - -1.201
     - -1.341
   * - refine_unit.bank_din[111]
     - +0.036
     - -1.571
     - -1.339
   * - arith_decoder.current_row[26]
     - -0.062
     - -1.276
     - -1.331
   * - refine_unit.bank_din[110]
     - +0.024
     - -1.583
     - -1.320
   * - arith_decoder.current_row[3]
     - -0.066
     - -1.237
     - -1.291
   * - arith_decoder.current_row[10]
     - -0.031
     - -1.215
     - -1.289
   * - arith_decoder.current_row[17]
     - -0.015
     - -1.226
     - -1.281
   * - arith_decoder.current_row[28]
     - -0.046
     - -1.226
     - -1.271
   * - arith_decoder.current_row[4]
     - -0.026
     - -1.247
     - -1.263
   * - arith_decoder.current_row[24]
     - -0.056
     - -1.261
     - -1.262
   * - arith_decoder.current_row[29]
     - +0.085
     - -1.125
     - -1.254
   * - arith_decoder.current_row[9]
     - +0.041
     - -1.203
     - -1.253
   * - arith_decoder.current_row[2]
     - +0.002
     - -1.171
     - -1.238
   * - arith_decoder.current_row[18]
     - -0.018
     - -1.206
     - -1.237
   * - arith_decoder.current_row[22]
     - +0.165
     - -1.013
     - -1.194
   * - arith_decoder.current_row[31]
     - +0.182
     - -1.075
     - -1.184
   * - Mean difference to sign-off
     - 1.306
     - 0.090
     -

.. list-table:: 20 largest signal nets, total capacitance in fF
   :header-rows: 1

   * - Net
     - Platform estimate
     - Fitted estimate
     - Sign-off
   * - net15309
     - 476.6 (-27%)
     - 674.8 (+3%)
     - 654.4
   * - net15352
     - 304.2 (-47%)
     - 544.8 (-5%)
     - 574.5
   * - net14759
     - 271.6 (-47%)
     - 442.4 (-13%)
     - 507.7
   * - net14697
     - 355.3 (-29%)
     - 536.3 (+7%)
     - 501.4
   * - net17790
     - 320.2 (-36%)
     - 524.6 (+5%)
     - 497.7
   * - net14750
     - 264.6 (-46%)
     - 431.7 (-12%)
     - 489.2
   * - net20766
     - 202.3 (-58%)
     - 371.5 (-23%)
     - 480.6
   * - net16808
     - 308.8 (-35%)
     - 489.9 (+3%)
     - 476.4
   * - net14971
     - 296.9 (-37%)
     - 447.3 (-5%)
     - 470.7
   * - net14850
     - 391.2 (-16%)
     - 487.2 (+4%)
     - 466.4
   * - net17644
     - 332.5 (-26%)
     - 465.9 (+3%)
     - 451.0
   * - net16923
     - 279.9 (-37%)
     - 399.9 (-10%)
     - 445.3
   * - net15192
     - 328.9 (-25%)
     - 474.9 (+8%)
     - 440.8
   * - net20769
     - 281.7 (-35%)
     - 378.7 (-13%)
     - 434.6
   * - net15059
     - 252.7 (-42%)
     - 418.1 (-3%)
     - 432.6
   * - net17292
     - 241.4 (-44%)
     - 394.6 (-8%)
     - 430.5
   * - net20703
     - 271.5 (-36%)
     - 406.6 (-5%)
     - 426.2
   * - u_core.u_payload_fifo.b_bist_en
     - 183.7 (-57%)
     - 350.1 (-17%)
     - 423.4
   * - net14800
     - 237.4 (-44%)
     - 384.6 (-9%)
     - 422.1
   * - net19326
     - 290.7 (-31%)
     - 461.8 (+10%)
     - 420.5
   * - Mean error
     - 38%
     - 8%
     -

Over all 28,523 signal nets the fitted estimate is within 1% of sign-off in
the median for nets of 100 to 400 fF and 5% high above 400 fF; nets under
10 fF, mostly pin capacitance, are estimated 20% high. Worst slack on the
fitted estimate is -1.690 ns against sign-off's -1.634 ns, TNS -152.7 ns
against -71.9 ns. The mean slack error on the worst 20 paths (90 ps) meets
the aim of 100 ps; the mean capacitance error on the largest 20 nets (8%)
misses the aim of 5%, because single nets detour in detailed routing by up
to 23% more than their global routes, which no per-layer value can predict.

The flow's view of the ports
----------------------------

The same sessions showed why the flow never repaired the receive and scan
inputs. The flow writes its constraints out after each stage and reads the
written file in the next one. Read back, an input delay given with both
``-add_delay`` and ``-reference_pin`` times nothing: on ``base`` at global
route, ``report_checks -from scan_in[0]`` printed "No paths found", while the
same path with the reference pin dropped misses hold by 2.119 ns at the slow
corner and rx_data[3] by 1.194 ns. Sign-off reads the committed constraints
and times them. The flow's branch of the constraints now sets these input
delays again without ``-reference_pin``; the reference was the clock's own
source port, whose arrival is zero, so the budgets do not change.

What was not checked
--------------------

The fit used one database, the one that it is compared against. The
held-out check, r06's own global-route estimate against its own extraction,
is in the record r06-route: 0.101 ns mean slack difference on the 20 worst
paths and 6.6% mean capacitance error on the 20 largest nets.
