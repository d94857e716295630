.. ============================================================================
.. placement_crossbar_select.rst
.. The crossbar select across the die
.. ============================================================================

==================================
Placement: crossbar select register
==================================

With ``ENGINE_COUNT`` at 2, the placed design at commit 16a7df8 missed
setup by 0.749 ns on eight endpoints, all in the engines' bit ring. The
report named the path below (slow corner, ideal clocks).

.. code-block:: text

   u_dispatcher.engine_port_a[0]$_DFFE_PP_/Q      0.399
   rebuffer44849/X (sg13g2_buf_2)                 0.976
   _120914_/Y (sg13g2_a22oi_1)    0.121 pF        3.633
   _127464_/Y (sg13g2_nand4_1)    0.120 pF        6.128
   gen_engine[0].u_engine.ring[41]$_DFFE_PP_/D    8.151
   slack (VIOLATED)                               -0.749

The dispatcher's port select drove the read crossbar's 16-way mux of
track-buffer read data, whose inputs lie at the eight macros spread over the
die, so one path carried both the select and the data across it. The select
is now taken into a register beside each engine. This is safe because the
first read data of a job returns no sooner than three cycles after its
grant. All twelve bench runs and the recovery-path bench still pass, with the
same latency of 9 to 10 cycles.

The table below compares the two runs.

==============  ==========  ==========
Figure          16a7df8     ce975a1
==============  ==========  ==========
WNS (ns)        -0.749      +0.500
TNS (ns)        -3.87       0.00
Failing ends    8           0
Hold (ns)       -0.704      -0.702
==============  ==========  ==========

At global route the same design reads -0.323 ns, on paths not yet examined,
and 3,103 edges over capacity. Hold is negative into the SRAM inputs, as the
plan expects, and is left to hold repair after the clock tree.
