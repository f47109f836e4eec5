The tree stage's own hold pass
==============================

Run 031 takes run 030's placement (band 149.04 um) through the tree stage and the global route
step with the flow at commit 340eabb, whose tree stage ends with a hold pass of its own
(``flow/tpf/clock.tcl``, REPAIR). It asks whether the global route stage's hold repair, which
took about 45 minutes of run 030's 54-minute stage, becomes short. The detailed route was not
run in the session.

==========================================  ======================  ======================
figure                                      run 030                 run 031
==========================================  ======================  ======================
tree stage                                  22 min 41 s             26 min 42 s
hold buffers of the tree stage              1,172                   1,172 + 2,465
setup / hold after the tree, SS / FF        -7.3 / -42.3 ps         -7.3 / +18.8 ps
global route step                           53 min 50 s             7 min 1 s
hold endpoints on the global route          1,364 (one buffer)      520 (one buffer)
overflow / detoured nets                    10 / 695                7 / 645
==========================================  ======================  ======================

(The global route step of run 031 ran alone, ``do-grt`` on 14 threads, as the route stage runs
it.) The pass mends the hold that the tree stage's joint repair leaves, in four minutes, and the
global route step no longer spends most of its time rerouting single hold buffers. The cost is
2,465 buffers (0.3% of the area by the repair's count) on the scan inputs behind the gated
branches. Kept. The tree is otherwise the same as run 030's (bank pins delayed by 27.6 ps with
one buffer, mean register arrival 542.0 ps at SS).
