Run recovery_1: the partition without input port buffers (action R1 alone)
==========================================================================

A first look at action R1 of the recovery plan, on the partition alone: the flow buffered
only the outputs (``BUFFER_PORTS_ARGS = -outputs`` in the partition's settings, in a scratch
copy of the tree at commit ``8a4db4a``), everything else as in 1.2. The run went through
synthesis, placement and the clock tree with its repair at 4 threads, and stopped in global
routing. The setting is not in the committed flow.

Results after the clock tree, from the flow's logs, against the same stages of 1.2:

================================================ ================ =================
figure                                           1.2              recovery_1
================================================ ================ =================
input port buffers                               408              0
output port buffers                              50               50
endpoints with hold misses before repair         611              620
hold buffers inserted by repair                  57               330
buffers removed / inserted by setup repair       37 / 17          68 / 42
worst setup / hold slack after repair (ns)       +2.34 / +0.10    +2.85 / +0.10
global route                                     clean            2 gcell edges 2 tracks over
                                                                  after 6 rounds; stopped
================================================ ================ =================

The input buffers also padded hold on the hit inputs. Without them, repair inserted 273 more
hold buffers, so the partition saves about 110 cells, not the 300 of the plan's estimate.
This is the double count that the review found (design review, Q1): R1 and R2 have to be
judged together, with the padding cells chosen for the delay that each bit needs.

Not done in this run: routing (global route overflowed by two tracks on two edges, not
read yet), the top with the new partition, flat hold, and sign-off's power on the workload.
The flow's own power figures use default activity and do not stand for the workload.
