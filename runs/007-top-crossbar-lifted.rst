Top, crossbar lifted into the band, and a trial tree
====================================================

The placement of run 005 with two changes: the SDC's implementation mode
holds ``test_mode`` low, and the crossbar's gates that global placement put
in the strip are lifted into the band at the same x (1,850 to 2,430 gates).
Band 99.9 um, strip 11.88 um.

Placement
---------

==========================  ================  ================
figure                      run 005           run 007
==========================  ================  ================
flow's own WNS after repair -515 ps           -0.6 ps
setup WNS / TNS, SS func    -51.1 / -781 ps   -5.5 / -11.9 ps
hold WNS, FF, ideal clock   -2.0 ps           -5.4 ps
CUGR total overflow         366,267           342,338
nets across the centre      3,936             3,898
==========================  ================  ================

Func and mbist read the same. The placed timing is within the 5% target. The
overflow lies in the middle of the band and in the bottom third of the
strip, where the return registers had been packed into the lowest rows. At
the centre line about 3,900 nets meet some 3,800 usable horizontal tracks of
M2, M4 and M6 in a 99.9 um band.

Trial tree
----------

The tree was built on a copy of this placement (``BUILD=build/trial``) to
try the tree step before the floorplan settled::

    REPORT clk slow insertion 500.3 to 602.4 ps, mean 539.4, skew 102.1
    REPORT clk fast insertion 307.3 to 405.4 ps, mean 346.0, skew 98.0
    REPORT u_bank0 clock slow 298.6 ps, 240.8 ps ahead of the mean
    REPORT u_counter/g_pipe\[0\].u_sram/u_sram clock slow 524.7 ps, 14.8 ps ahead of the mean

Insertion misses the plan's 450 ps and its longest branch the 590 ps cap, and
skew is at the 100 ps cap. The repair after the tree first met 7,062 failing
endpoints, led by ``scan_en`` into every SE pin at 1 ns and by the reset pins'
bound, which ignored the first stage's clock latency but counted the pin's
budget from the mean clock arrival. Both were constraint errors of the
implementation mode and are fixed in the SDC. Run again, the repair ended at
setup -71.4 ps (the L2 beat data's clock gate, whose enable came from
``l2_rvalid``) and hold -72.8 ps (scan inputs in the strip) after 6,575 hold
buffers for 12,694 endpoints under the 20 ps margin.

Fixes that followed: the band grows to 129.6 um and the return registers
spread over the strip's rows (run 009); the beat data loses its clock gate,
and the tree uses BUFx12 buffers with the counter SRAMs' drivers 80 to 110 ps
ahead (run 010).

Not checked
-----------

The trial's global route was stopped by us. No detailed routing.
