.. ------------------------------------------------------------------
.. r37_test_taps.rst
.. Test taps kept where their domain lands near the mean in shift
.. ------------------------------------------------------------------

================================================================
r37: test taps kept where their domain lands near the mean
================================================================

1 Run
=====

The flow of r30 with the balance stage's new placement of the clock mux
test taps (commit 40e87fa), built from r30's detailed placement (the
stages before the tree are equal) to GDS, then ``make clock-report`` on
the final database with its extracted parasitics. Sign-off was not run on
it; release run r38 is the same flow from a clean checkout.

2 Cause
=======

In shift, test_mode puts the clk_fe and clk_mac registers on the clk_core
tree through their clock muxes, each fed by a test tap buffer. The
balance stage moved each tap to the clock net whose arrival at its driver
predicted the domain closest below the mean, but the tap's own delay
follows the slew on the net it joins, and the prediction missed by up to
0.4 ns. In r27 it put the clk_mac tap on the 3 mm root of the north strip
(domain 0.40 ns after the mean at sign-off, shift skew 0.643 ns); in r30
it put the clk_fe tap on another root:

::

    clock tree: u_fe_clk_mux.u_cell      test tap on clk_root_6_out with 0 delay cells
    clock tree: u_fe_clk_mux.u_cell      domain   0.371 ns from the mean in shift

The delay cells of the trim can only be added or taken back, so a late
domain stayed late. A tap now stays where the tree stage put it when its
domain, measured, lies within 0.1 ns of the mean; otherwise each
candidate net is tried on a new global route and only nets that keep the
functional flops within 0.02 ns of their window are taken. On r27's
placement the same change gave 0.544 ns of shift skew at sign-off
extraction, where the taps also stayed home.

3 Result
========

::

    clock tree: u_fe_clk_mux.u_cell      test tap on clk_root_3_out with 0 delay cells
    clock tree: u_fe_clk_mux.u_cell      domain   0.082 ns from the mean in shift

=====================================  ==============  ==============
Figure at ss, extracted                r30             r37
=====================================  ==============  ==============
clk_core skew, func                    0.503 ns        0.483 ns
clk_core skew, shift                   0.666 ns        0.483 ns
clk_core insertion, func               3.325 ns        3.321 ns
clk_core insertion, shift              3.456 ns        3.321 ns
S1, func (written +0.25)               +0.245 ns       +0.246 ns
=====================================  ==============  ==============

The clk_fe domain now lies within the clk_core arrivals in shift, so
shift skew equals func skew. The branch that tries other nets did not run
here, since both taps lay within the tolerance; forced on r27's tree, it
kept the clk_fe tap home under the guard but moved func skew at global
route to 0.617 ns, so it stays untried on a release layout.
