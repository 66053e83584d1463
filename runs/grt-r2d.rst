Global route with the clock cells locked and hold buffers on SRAM inputs (run grt-r2d)
=====================================================================================

Question: does the repair at global route keep the tree as the tree step left
it once every legalization there locks the clock cells, and does a hold step
on the SRAM inputs then hold, where run grt-r2c's had failed?

Set-up
------

Variant r2d took variant r2b's tree database (the flow with
``TREE_PAYLOAD_GATES=1`` and ``TREE_PAYLOAD_BITS=1``, run tree-r3) and ran
ORFS ``do-5_1_grt`` at 3 threads with flow/post_grt.tcl of commit ``500354f``
and ``POST_GRT_SRAM_HOLD=1``: each of the repair's three legalizations locks
the 3,520 cells that drive a clock net, and after the scan input step every
SRAM input other than the clock whose hold slack is under 20 ps, and whose
setup slack is over 60 ps, gets a BUFx2 beside its pin, for up to two rounds.
The figures below come from signoff's ``func`` constraints with the global
router's parasitics, one corner a session, and from the own clock report with
the same parasitics; r2b and the release flow of run signoff-r1 were measured
the same way.

The tool's lines::

   post_grt: legalized with 3520 clock cells locked
   [INFO RSZ-0046] Found 1082 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 515 hold buffers.
   post_grt: 15 hold buffers on scan inputs
   post_grt: 282 hold buffers on SRAM inputs
   post_grt: legalized with 3520 clock cells locked
   post_grt: after repair
   worst slack max 17.58
   worst slack min 5.37

==========================================  ===========  ===========  ===========
Figure after global route                   signoff-r1   r2b          r2d
==========================================  ===========  ===========  ===========
hold buffers of the repair                  43           1,567        515
buffers on SRAM inputs                      0            0            282
setup at SS (signoff's ``func``)            −5.94 ps     +6.02 ps     +22.10 ps
hold at SS                                  +17.47 ps    +11.62 ps    +11.62 ps
hold at FF                                  +5.45 ps     +3.60 ps     +1.64 ps
payload row skew, FF / SS                   11.9 / 22.9  6.3 / 6.9    6.3 / 6.9
SRAM clock lead, worst bank, FF             39.3 ps      41.4 ps      41.4 ps
core_clk register skew, FF / SS             66.8 / 89.8  65.6 / 121.8 67.3 / 125.1
descriptor port window, worst offset, SS    10.3 ps      28.1 ps      28.0 ps
own clock report                            FAIL         PASS         PASS
==========================================  ===========  ===========  ===========

Diagnosis
---------

- With the clock cells locked, the hold repair needed a third of r2b's
  buffers (515 against 1,567) for about as many endpoints (1,082 against
  1,132), and setup at SS rose by 16 ps. In r2b the setup and design repairs'
  legalizations had moved clock cells, which the hold repair then paid for;
  r2b's row skew figures of segments 6 to 9 differ from r2d's by up to 1.1 ps
  for the same reason.
- The ten worst hold endpoints at FF are payload stage-1 data inputs from
  ``payload_in`` (+1.6 to +6.0 ps); no SRAM input is among them. The SRAM
  step bought the margin that run signoff-r1 lost between global route and
  the final database on banks 16 and 18.
- The register skew at SS and the descriptor window at SS (28.0 ps of the
  30 ps allowed) come from the payload gates step and are as in r2b.

The clock cell lock is in the flow from commit ``500354f``; the SRAM step is
behind ``POST_GRT_SRAM_HOLD``. Variant r2d was routed in detail as run
route-r2d.
