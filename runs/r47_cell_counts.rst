.. ------------------------------------------------------------------
.. r47_cell_counts.rst
.. Synthesized cells by unit: release 1.3, revision 1, release 2.0
.. ------------------------------------------------------------------

=====================================================================
r47: synthesized cells by unit, release 1.3, revision 1 and 2.0
=====================================================================

1 Run
=====

Synthesis with the unit hierarchy kept (``make synth-units``, the block's
own script, SDC and Liberty) on five sources, to give the count of the
folded RTL per unit against release 1.3's 48,432 and the patched copy's
48,105 (design review, finding N1):

- the RTL of release 1.3 with its 13.333 ns SDC, in the export of run r46;
- the patched copy of run r46 (``build/eco_source``, revision 1 applied),
  with the same SDC;
- the folded RTL of commit fb3c041 with the 11.111 ns SDC of be0adbc;
- the RTL of release 1.3 copied to another folder;
- the same copy with one internal signal of reg_port renamed
  (``status_clear`` to ``status_clear_w``), no change of logic.

2 Results
=========

========================  =======  ======  =======  ========  =====  =======  ======  ======  ======  ======  ======  ===  ======
Source                    fe_ingr  chest   res_sto  res_rmw   det    eq_dem   fec_l   recon   sic_c   rpt_e   reg_p   top  Total
========================  =======  ======  =======  ========  =====  =======  ======  ======  ======  ======  ======  ===  ======
1.3, 75 MHz               1,270    9,059   2,245    1,655     3,877  13,401   675     14,158  560     1,225   1,173   91   49,389
1.3 with revision 1       1,300    9,042   2,065    1,622     3,852  13,273   684     14,089  534     1,228   1,182   45   48,916
2.0 (folded), 90 MHz      1,287    9,922   2,055    1,738     4,225  14,332   688     14,383  572     1,237   1,196   79   51,714
1.3, copied               1,270    9,059   2,245    1,655     3,877  13,401   675     14,158  560     1,225   1,173   91   49,389
1.3, signal renamed       1,270    9,059   2,245    1,655     3,877  13,401   675     14,158  560     1,225   1,173   91   49,389
========================  =======  ======  =======  ========  =====  =======  ======  ======  ======  ======  ======  ===  ======

The flat netlists, which the layout and the equivalence proofs read, have
48,432 (1.3), 48,105 (revision 1) and 50,662 (2.0) cells.

3 Findings
==========

Revision 1 changes the RTL of reg_port alone, which gains 9 cells. Every
other unit's RTL is the same, yet its count moves by -180 (res_store) to
+30 (fe_ingress). The copy and the renamed signal give release 1.3's
counts unit for unit, so synthesis is deterministic for a given design
and does not depend on the folder or on names. The other units move
because the optimization is design-wide and timing-driven: a changed
design leads it to other choices, with the same script, SDC and
libraries. The equivalence reference of revision 1 was therefore
synthesized as the block is.

At 90 MHz the folded RTL grows by 2,798 cells by unit (2,557 flat) over
the same RTL at 75 MHz, most in the arithmetic units: eq_demap +1,059,
chest +880, det_corr +373, recon +294 and res_rmw +116, where synthesis
maps faster adders and selects for the shorter period. The locked
ceiling is 76,000 cells.
