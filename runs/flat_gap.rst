.. ===========================================================================
.. flat_gap.rst : slice setup slack alone and read flat, release 1.0
.. ===========================================================================

###########################################################
Run record: setup slack of the slice alone and read flat
###########################################################

1 Method
========

Release 1.0 gives three setup figures at SS in functional mode for paths
inside the slice. The slice's sign-off reads +17.4 ps, the final stage of
the slice's own flow reads +6.0 ps, and the flat timing of both levels
reads +5.8 ps. The three figures come from different timers, parasitics
and paths. To find where the 11.6 ps between the first and the last go,
the same paths were timed again, with one input changed at a time.

Every run read the build folder of release 1.0 (``make signoff`` of
commit fe50958) and wrote nothing there. The constraints and the report
scripts were those of commit fe50958, unchanged at 05d9ef2. Each run was
one batch session at 4 threads and took 3 to 11 s. The router's timer was
started by the command of PNR_RUN in tools/tools.mk, and the sign-off's
timer is OpenROAD 26Q2, as the sign-off's own command lines give it. The
run scripts are not kept in the repository.

The slice alone was read from the DEF of the sign-off's layout folder,
with one of two sets of parasitics and constraints:

- the sign-off's own, that is, its extraction (parasitics/SS.spef), its
  libraries (including its copies of the sequential libraries) and the
  effective SDC that it wrote (timing/func/SS/effective.sdc),
- the flow's own, that is, final.spef of the slice, the flow's libraries
  and constraints/pdsc_slice.func.sdc with the tree marked as built.

The flat design was built by scripts/flat_design.tcl exactly as
``make flat-timing`` builds it, at SS alone, with the top's functional
constraints.

The router's timer has a model that times the inputs of a gate that carry
one signal as switching together. It is on by default, and it is on in
the flow and in the flat timing. The sign-off's timer has no such model.
Some runs were made with it off, to split that term from the others.

The table below lists the runs. The worst slack is that of all endpoints
of the run.

====  =================  =====================================  ===========  ================
Run   Timer              Design and inputs                      Joint model  Worst slack (ps)
====  =================  =====================================  ===========  ================
G1    sign-off's         slice, sign-off's own                  none         +17.37
G2    router's           slice, sign-off's own                  off          +17.31
G3    router's           slice, sign-off's own                  on           +13.77
G4    router's           slice, flow's own                      on           +6.00
G5    router's           slice, flow's own                      off          +6.00
G6    router's           flat, as ``make flat-timing``          on           +5.80
G7    router's           flat, as ``make flat-timing``          off          +6.00
G8    router's           slice under a one-instance wrapper,    on           +5.80
                         linked with hierarchy, flow's own
G9    router's           flat, slice copies on the sign-off's   on / off     +13.50 / +17.08
                         extraction
====  =================  =====================================  ===========  ================

G1 gives the sign-off's figure (+17.4 ps, u_bitcost.prediction_pair[54]),
G4 the flow's final figure (+6.0 ps, u_bp_search.bp_pred[237]) and G6 the
flat figure (+5.8 ps, u_slice0/u_quant.transform_magnitude[12]). G3 with
constraints/pdsc_slice.func.sdc in place of the effective SDC, with the
sign-off's libraries and with the flow's, and G4 with the effective SDC,
gave the same worst slack and the same slack on every path named here.
Neither the libraries nor the constraints take part in the difference.

In each run the path was timed with ``report_checks -path_delay max -from
CLK -to D -format full_clock_expanded``, and every endpoint's worst slack
was written out for the endpoint tables of section 3. The flat figures
of an endpoint are those of the worst of the four copies.

2 The flat worst path
=====================

The flat worst path runs from u_xform.xform_coef[13] to
u_quant.transform_magnitude[12], through a chain of eleven AO21 gates that
negates a coefficient. In each AO21 the input B carries the sign bit
straight from xform_coef[13], and A2 carries the chain, which starts at
the same register. The table below gives the terms of this path in
u_slice0, in ps. Capture arrival is given without the period of 680 ps.

===============================  ========  ========  ========  =========  =========
Term                             G1        G4        G6        G4 - G1    G6 - G4
===============================  ========  ========  ========  =========  =========
Launch clock arrival             301.92    302.07    463.27    +0.15      +161.20
Data path                        540.02    567.04    600.18    +27.02     +33.14
Capture clock arrival            264.40    262.97    404.10    -1.43      +141.13
Reconvergence credit (CRPR)      8.08      8.04      28.12     -0.04      +20.08
Setup time                       22.96     22.96     22.96     0.00       0.00
Uncertainty                      20.00     20.00     20.00     0.00       0.00
Slack                            +67.57    +38.94    +5.80     -28.63     -33.14
===============================  ========  ========  ========  =========  =========

The clock terms of the flat run cancel. The launch arrives 161.2 ps later
and the capture 141.1 ps later, because both pass the H-tree to the
slice pin (166.0 ps late and 145.2 ps early on u_slice0). The 20.1 ps
between them is the spread of late and early timing, with its 5%
derates, on that shared path. It comes back as reconvergence credit,
because launch and capture share the tree down to
u_slice0/clkbuf_1_0_0_clk. The whole 33.14 ps lost between G4 and G6 lies
in the data path, on the same cells and the same parasitics. The flat
report shows where:

::

    G4 (slice alone)                                  G6 (flat)
    _099801_/Y (AO21x1_ASAP7_75t_L)   31.4   644.63   42.2   816.64
    _099803_/Y (AO21x1_ASAP7_75t_L)   31.2   675.85   42.3   858.91
    _099805_/Y (AO21x1_ASAP7_75t_L)   30.8   706.60   41.8   900.71
    _099807_/Y (AO21x1_ASAP7_75t_L)   41.6   748.21   41.8   942.56
    _099809_/Y (AO21x1_ASAP7_75t_L)   39.1   787.28   39.1   981.63

In G4 the router's timer takes two of the AO21 stages as switching their
A2 and B together, at about 11 ps each. In G6 it takes five. With the
model off (G5, G7) these stages take 28 to 31 ps each, and both runs give
+61.13 ps.

3 Where the difference goes
===========================

The table below takes the worst slack of all slice endpoints from the
sign-off's figure to the flat figure, one input at a time. The worst
endpoint changes along the way.

=====================================================  =======  ===================================  ========
Step                                                   Run      Worst endpoint                       Slack
=====================================================  =======  ===================================  ========
Sign-off's timer, sign-off's own inputs                G1       u_bitcost.prediction_pair[54]        +17.37
Router's timer with the joint model off                G2       u_bitcost.prediction_pair[54]        +17.31
Flow's extraction and constraints                      G5       u_bp_search.bp_pred[237]             +6.00
Flat design, H-tree, CRPR and slice pin                G7       u_bp_search.bp_pred[237]             +6.00
Joint model on (the flat timing)                       G6       u_quant.transform_magnitude[12]      +5.80
=====================================================  =======  ===================================  ========

Of the 11.6 ps, 11.3 ps come from the parasitics, 0.2 ps from the joint
model, 0.1 ps from the timers themselves, and none from the clock.

The next table splits the loss of each of the three named paths in the
same way, in ps. "Joint, alone" is the joint model in the slice alone
(G5 against G4), and "joint, hierarchy" is what it adds in the flat
design (G7 against G6, less the first).

=================================  ======  ===========  ===========  ============  ================  ======
Endpoint                           Timers  Parasitics   Clock, top   Joint, alone  Joint, hierarchy  Total
=================================  ======  ===========  ===========  ============  ================  ======
u_quant.transform_magnitude[12]    0.1     6.4          0.0          22.2          33.1              61.8
u_bp_search.bp_pred[237]           0.0     11.9         0.0          0.0           0.0               11.9
u_bitcost.prediction_pair[54]      0.1     3.9          0.0          0.0           0.0               3.9
=================================  ======  ===========  ===========  ============  ================  ======

The same split was made for all 38,503 slice endpoints that both G1 and
G6 time. The 147 slice outputs are left out, since their paths end in the
top when read flat. The table below gives the result.

=======================================================  ======================================
Figure                                                   Value
=======================================================  ======================================
Router's timer (G2) less sign-off's timer (G1)           -0.8 to +0.3 ps at every endpoint
Parasitics term, median and largest                      2.3 ps, 32.8 ps
Endpoints with a parasitics term over 10 ps              1,970
Clock and top term within 0.5 ps of zero                 38,445 endpoints
Endpoints with a clock and top term beyond 0.5 ps        58, all fed from slice inputs, each
                                                         at +129.3 ps or more when read flat
Endpoints with a joint term over 10 ps, alone and flat   293 and 316
Endpoints where the hierarchy adds over 1 ps             63 (61 in u_quant.transform_magnitude)
Sign-off's slack less flat slack, largest                61.8 ps
Endpoints where that gap is over 10, 20 and 50 ps        2,835, 279 and 9
=======================================================  ======================================

3.1 Clock
---------

Alone, the slice clock starts at its port with no latency, driven by the
BUFx8 of the constraints (23.6 ps slew at the pin). The mean-arrival
reference of the slice constraints only places the port budgets, so it
does not touch a path between slice registers. Read flat, the clock
reaches the pin through the H-tree and clk_pin_u_slice0 (20.5 ps slew).
For every path between slice registers the extra arrival, its derate and
the slew at the pin all fall on the part of the tree that launch and
capture share, and the reconvergence credit returns them in full. A
change of the slice pin's slew from 14 to 59 ps in G4 moved no slack of
the three paths. The 58 endpoints where the flat clock and top do change
the slack are those that start at slice inputs, where the flat design
replaces the input budget with the top's logic.

3.2 Parasitics
--------------

The flow extracts the routed slice with the router's own extractor, and
the sign-off extracts it again in OpenROAD with the kit's rule file and
its own resistance for each via layer. Over all 94,147 nets the flow's
file holds 140.9 pF against the sign-off's 128.4 pF (9.7% more), with
1.8% less resistance. On the path to bp_pred[237] the stage loads are 4
to 6% higher in the flow's file, and the path arrives 10.8 ps later. This
term alone takes the worst figure from +17.3 ps to +6.0 ps, and the
flow's final figure of +6.0 ps is this path.

3.3 Joint inputs
----------------

The joint model of the router's timer costs the worst flat path 55.3 ps
in all, and the sign-off's timer does not count it. Of that, 22.2 ps show
in the slice alone. The other 33.1 ps appear only when the slice is
linked as an instance under a parent. G8 shows this with no top at all,
because a wrapper that holds just the slice, with the slice's parasitics
read for the instance and the slice's own constraints, gives +5.80 ps on
this path, the same as the flat design. At the AO21 _099801_ the input
windows and slews are the same in G4 and G8 (falling, B from 356.8 to
415.6 ps and A2 from 363.5 to 613.3 ps in G4, all 3.2 ps earlier in G8),
yet only the linked run times the stage as joint. The rule behind this
is not known. In G4, a clock source latency of 50 to 300 ps or a delay of
50 to 250 ps on the clock input net left the path at +38.94 ps, and a
setup uncertainty of 30 to 60 ps moved it by the change of uncertainty
alone. Neither the time at which the slice clock arrives nor the slack
decides the term. With all derates removed, G4 gave +88.29 ps and G6
+56.72 ps on this path, so the derates do not decide it either.

4 Budget for a smaller slice
============================

Read flat, the worst slice path has 0.8 ps over +5 ps
(u_quant.transform_magnitude[12], +5.8 ps in u_slice0 and u_slice3), and
u_bp_search.bp_pred[237] has 1.0 ps (+6.0 ps). Four slice endpoints are
under +10 ps and 16 under +15 ps. A release that recovers area or power
inside the slice can therefore give up no more than 0.8 ps on these
paths before the flat figure goes under +5 ps.

The slice's sign-off figure is a poor guide to this margin. If every
slice path lost the same time, the sign-off would still read +16.6 ps
when the flat figure reached +5 ps. Path by path, the flat figure lies
up to 61.8 ps below the sign-off's, and the flat worst path reads +67.6 ps
at sign-off. The flow's own final figure follows the flat figure far
more closely. The two agree within 0.5 ps at every endpoint between
slice registers but 78, all in u_quant (70 in transform_magnitude and 8
in quant_transform_value), where the flat figure lies up to 34.1 ps below
the flow's or up to 9.5 ps above it. The joint term reaches 47.8 ps in
the slice alone and 55.5 ps read flat, mostly in u_bp_search and u_quant,
so a rebuild that changes those cones can move the flat figure by that
much with no sign of it in the sign-off's figure. A smaller slice must
therefore be judged by ``make flat-timing`` on its own routed result, and
neither of the slice's own figures stands in for it.

5 What was not checked
======================

- The flat design was not timed in the sign-off's timer. Built by
  scripts/flat_design.tcl in OpenROAD, its parasitics check stopped the
  run with 295,425 loaded drivers left without parasitics. The router's
  timer with the joint model off stands in for it here, and it matched the
  sign-off's timer within -0.8 to +0.3 ps at every slice endpoint alone
  (G1 against G2).
- Whether the joint model's 22 to 55 ps on the negation chain are real
  was not checked by circuit simulation. The sign-off's timer does not
  count them at all, and on the path itself the B input settles 200 to
  290 ps before A2 arrives.
- Only setup at SS in functional mode was studied. Hold, the FF and TT
  corners and shift mode were not.
- No path named here passes an SRAM, so the 10% derate of the typical-only
  views takes no part, and it was not studied further.
