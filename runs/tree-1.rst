tree-1: clock tree trials on release 1.0's placement
=====================================================

Each trial ran the tree stage (flow/lib/cts.tcl) on the placed database of
release 1.0 (8_place.odb of commit 0982323) with a changed tree script or
setting, at 4 threads. Power is the tree stage's estimate at the typical corner
with placement-estimated wires and the workload activity of the release 1.0
sign-off run annotated by name, as ``make tree-power`` computes it. Skew is the
spread of the core tree's register clock arrivals at the slow corner from the
stage's own report. On release 1.0's tree the estimate gives 23.0 mW for the
clock group and 52.5 mW in all, against 25.0 and 54.9 mW at sign-off.

Release 1.0 spent its clock power in the gated trees. The tree builder gave each
clock gate a tree of its own from wherever the gate stood, and a gated net could
cross the die::

    [INFO CTS-0098] Clock net "u_moment_loop.load_clk"
    [INFO CTS-0099]  Sinks 112
    [INFO CTS-0101]  Average sink wire length 739.30 um

Its buffer list held only buf_8 and buf_16, and 2,696 buf_16 drew 19.5 mW at
sign-off. Smaller buffers alone (trials 1 and 2) left the gated trees in place.
Copying each gate once per local group of its registers (trial 3) removed them,
but a copy driving five registers slewed up to 0.50 ns at the typical corner,
and load budgets for the copies (trial 4) needed 2,332 of them. The structure
that was kept puts the registers of every gate behind buf_2 leaf buffers and
copies the gate once per local group of leaf buffers (trial 5). The tree builder
then still gave the ungated registers a tree of their own, balanced by delay
buffers, so their leaf buffers were moved onto the nets that clock the gate
copies and that tree was removed (trial 7). Balancing then decided the skew:
padding toward the median with five passes (trial 8), legal places for the
fabric root's delay buffers (trial 9), upsizing up the tree for late groups
(trial 10) and pads shared by the early entries of a net (trial 11).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock (mW)
     - total (mW)
     - core skew (ns)
     - gates
     - buffers (buf_16, buf_8, buf_4, buf_2)
   * - release 1.0
     - buf_8 and buf_16, gate trees
     - 23.0
     - 52.5
     - 0.486
     - 349
     - 2,695, 284, 0, 0
   * - 1
     - buf_4 leaves, buf_8 trunk
     - 18.1
     - 47.7
     - 0.649
     - 349
     - 2,063, 491, 559, 0
   * - 2
     - buf_2 leaves
     - 17.8
     - 47.3
     - 0.508
     - 349
     - 2,091, 491, 0, 579
   * - 3
     - gate copies of five registers
     - 19.3
     - 48.7
     - 0.550
     - 1,520
     - 88, 251, 6, 2,009
   * - 4
     - copies within 28 fF
     - 19.0
     - 48.4
     - 0.601
     - 2,332
     - 103, 250, 5, 762
   * - 5
     - leaf buffers behind gate copies
     - 12.3
     - 41.7
     - 0.662
     - 827
     - 24, 214, 3, 2,214
   * - 6
     - buf_4 trunk, 300 um repeaters
     - 11.2
     - 40.6
     - 0.743
     - 827
     - 34, 47, 86, 2,190
   * - 7
     - register tree folded onto gate nets
     - 10.7
     - 40.1
     - 0.620
     - 827
     - 15, 47, 67, 2,183
   * - 8
     - pads toward the median, five passes
     - 11.5
     - 40.9
     - 0.353
     - 827
     - 15, 47, 122, 2,402
   * - 9
     - fabric delay measured after legalization
     - 11.5
     - 40.9
     - 0.353
     - 827
     - 15, 47, 122, 2,402
   * - 10
     - late groups upsize up the tree
     - 12.8
     - 42.2
     - 0.299
     - 827
     - 15, 75, 94, 2,777
   * - 11
     - early entries of a net share a pad
     - 11.0
     - 40.4
     - 0.268
     - 827
     - 15, 69, 118, 2,035

Trial 9 changes only the fabric tree (fabric mean minus core mean 0.135 ns
before, -0.061 ns after, slow corner). Trial 11 is commit 51aad42. Without
balancing, trial 6's tree drew 9.9 mW with a skew of 0.98 ns, so balancing costs
1 to 1.5 mW. Trial 10's upper-tree upsizing made 261 groups early again in its
fourth pass; sharing pads in trial 11 both saved power and settled sooner.
Setup and hold at the tree stage stayed positive in every trial. Not judged
here: routing, the ECO and sign-off, which the runs after this one cover.
