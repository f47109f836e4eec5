Top, band of 129.6 um
=====================

The floorplan of run 007 with the band raised from 99.9 to 129.6 um (die
302.8 x 340.6 um) and the return registers spread over the strip's rows
(each in the least crowded row near its pin instead of the lowest free one).
Everything else as in run 007.

==========================  ================  ================
figure                      run 007           run 009
==========================  ================  ================
setup WNS / TNS, SS func    -5.5 / -11.9 ps   -2.2 / -2.2 ps
hold WNS, SS, ideal clock   +10.4 ps          +18.2 ps
CUGR total overflow         342,338           277,778
nets across the centre      3,898             4,142
==========================  ================  ================

The band's middle is orange rather than red, but a dark patch remains at the
bottom of the band by the channel, where global placement gathers the
crossbar's multiplexers, and the strip stays red from a quarter to four
fifths of the die's width. The multiplexers' outputs leave the patch along the
strip and through the channel rather than over the banks.

Run 010 therefore places each multiplexer straight above its return register
and gives the strip 16.2 um.
