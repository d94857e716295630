.. ============================================================================
.. cell_growth_e6.rst
.. Cells that the flow adds to the derivative after synthesis
.. ============================================================================

==============================================
Derivative: cells added after synthesis
==============================================

1 Run
=====

``make e6-cell-growth`` runs ``flow/cell_growth.py`` on the derivative's
routed DEF and its synthesized netlist, both built from the working
checkout of commit ec742ca (layout GDS sha256 ``eb6549ba``), and writes
``build/e6/reports/cell_growth.txt``. The script sorts every placed cell
by kind: kept from synthesis (same instance name), repair buffer or
inverter, hold and delay cell, clock tree, tie cell, antenna diode, other
added logic, and the physical cells (fill, decap). It then follows each
repair, hold and delay cell's output forward through logic to the first
named register or macro, and names the unit of that register. The
crossbar's read buses are the nets from the track buffers' capture
registers through the read crossbar's selection to the engines'
registers (7,878 nets); the read crossbar's outputs are not registered, so
these buses end in the engines.

2 Figures
=========

Release 1.2 placed 222,153 cells from 161,577 synthesized. The rebuild of
release 1.3 from the patched RTL places 223,651 cells (fill and decap left
out) from 162,405 instances of the synthesized netlist (the sign-off's
``size`` check counts 162,393 cells in it), of which 145,052 are kept and 17,353 were
taken out or rebuilt by the repairs; 78,599 cells were added.

=================================  =========  ============================
Kind                               Cells      Added by
=================================  =========  ============================
repair buffer or inverter          41,133     setup repair (``rebuffer``
                                              34,836, ``remap`` 338),
                                              fanout 4,203, slew 945,
                                              core reset tree 631, port
                                              buffers 162
tie cell                           25,285     one ``sg13g2_tiehi`` for the
                                              reset pin of each register
                                              without a reset (22,945),
                                              ``sg13g2_tielo`` (2,340)
clock tree                         5,456      clock tree synthesis
hold and delay                     3,613      hold repair
antenna diode                      1,777      macro diodes and antenna
                                              repair
other added logic                  1,335      logic rebuilt by the setup
                                              repair (``remap``)
=================================  =========  ============================

The repair, hold and delay cells by the unit of the first register they
reach: engines 12,563, dispatcher 7,045, alignment writer 6,147, aligner
3,198, framers 3,054, track merges 3,227, read crossbar 1,661, track
writers 1,600, register ring 1,438, alignment buffers 1,165, track buffers
1,128, the other units 722, no register reached 1,798.

The crossbar's read buses carry 1,790 of the 44,746 repair, hold and delay
cells (4.0%): 1,786 repair buffers and inverters and 4 hold cells. With the
5,533 synthesized cells of the selection, the buses take 7,366 cells, 3.3%
of the placed cells.

3 What would reduce it
======================

The read buses are not where the cells go: a floorplan that shortened them
could remove at most their 1,786 buffers. Two changes act on the larger
parts.

* Tie cells. The flow gives each register without a reset its own tie
  cell, 22,945 in all. One tie cell for up to eight reset pins (the
  library's fanout limit) needs about 2,900, about 20,000 cells fewer,
  with no change to the RTL; giving those registers the block's reset in
  the RTL would remove the ties but load the reset tree with 22,945 more
  pins. Neither was built.
* Setup repair. 34,836 cells come from the setup repair, most of them on
  paths into the engines (12,253 repair cells), the dispatcher (7,020) and
  the alignment writer (5,853). The derivative's repair aims 0.15 ns over
  the flow's slack (the README's open items), and its grant paths from the
  dispatcher to six engines cross the die. A register stage on the
  dispatcher's grant to the engines in the RTL, or engines placed nearer
  the dispatcher and the track buffers, are the changes that would act on
  these paths; neither was tried, so no figure stands for them.
