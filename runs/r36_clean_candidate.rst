.. ------------------------------------------------------------------
.. r36_clean_candidate.rst
.. Clean-checkout run of the spare-cell flow before the tap change
.. ------------------------------------------------------------------

=====================================================
r36: clean-checkout run before the test tap change
=====================================================

A clean clone of commit f6c3386 (spare cells, the taller update band, the
cell LEF without the diode's gate area and the metal-only ECO stage) ran
``make signoff`` into an empty build folder. It gave the layout of r30
exactly, as the flow is repeatable at a fixed thread count, and:

::

    SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks passed

The own clock report gave shift-mode skew at ss of 0.666 ns, with the
clk_fe domain 0.37 ns after the mean through its clock mux, which r37
addressed; the release run r38 is the same flow with that change. The
run served as the base of the ECO stage's rehearsal checks on a layout
with the release floorplan until r38 was built.
