.. ----------------------------------------------------------------------
.. r49_lane_recovery.rst    Lane slots lost in sustained forward runs
.. ----------------------------------------------------------------------

R49 Lane slots lost in sustained forward projection
===================================================

The sustained forward run of the release (R47) forms 28.64 lane slots
and 21.41 in-window weights a cycle, 373.6 cycles for 1,000 in-window
voxels on a tile, against the requirement's 250 cycles for a
1,000-voxel tube at four lanes. This record splits the lost slots by
cause, tries the changes that could recover them on patched copies of
the RTL in simulation, and names the change to build. Nothing under
rtl/ changed. Every patch is in experiments/, and
``experiments/experiments.mk`` applies a list of them to a copy of
rtl/, tb/ and model/ in the build folder, builds the bench there with
the slot monitor ``experiments/lane_monitor.sv`` bound into each tile,
and runs the bench's own runs on it.

1 Losses of the release
-----------------------

The monitor puts every tile cycle of the first measured window of
forward_sustained into one class, in the order of the table below, and
counts the slots of emitted words that lie outside the window. Lines of
seed 1 for two of the eight tiles read as follows.

.. code-block:: text

   MONITOR torp_cluster_tb.dut.u_tile0.u_lane_monitor.report window 0 cycles 7544 issued 6917 other_bank 534 walking 22 setup 54 draining 10 dispatch_gap 1 no_work 6 out_of_window 7634
   MONITOR torp_cluster_tb.dut.u_tile1.u_lane_monitor.report window 0 cycles 7544 issued 6722 other_bank 548 walking 11 setup 54 draining 10 dispatch_gap 2 no_work 197 out_of_window 5696

The sums over the eight tiles give the losses listed below for seed 1.
Seeds 2 to 8 give 6.7% to 7.2% for the pool and 1.9% to 4.2% for the
tail. A share of tile cycles times 32 is lane slots a cycle for the
cluster.

====================================================  ==============  ===============
class                                                 share           slots a cycle
====================================================  ==============  ===============
word issued                                           89.5%           28.64
pool holds words, none for the bank owned             6.8%            2.18
no work at the end of the batch (tail)                2.5%            0.80
setup of the tile's first tube                        0.7%            0.22
walker or weight pipeline not yet at the pool         0.2%            0.06
results draining, event waiting at the dispatcher     0.2%            0.06
slots of issued words outside the window              25.2% of slots  7.23
====================================================  ==============  ===============

R48 accounts for the same run exactly with its own monitor (89.50% of
tile cycles sending, 6.83% without a word for the owned bank), and the
count here agrees with it. This count serves only to compare the
patched copies.

Setup costs 54 cycles a tile, all before the first tube: setup of the
next tube already overlaps the walk (section 6.1 of the specification),
and no later tube waited for it. The sustained run's TOF window covers
every plane of the slab (table scale 1.0, bins within 3), so no slot
or cycle goes to planes outside the TOF window. The tail is the spread
of the tiles' last tubes, since the window ends at the last result. It
varies from 1.6% to 4.8% between seeds and builds, and it grows when
the tiles run faster, because the slowest tile's last tube then stands
out more. The events wait at the dispatcher for a free tile only in
0.1% of tile cycles.

The out-of-window slots follow from the word format. A word holds four
voxels along x at x = 4w to 4w+3, and the lateral window of R = 24
eighths takes about six voxels across, so a y- or z-major tube uses
about two thirds of its words' slots and an x-major tube about nine
tenths. The bank slots of the cluster carry eight words a cycle, so the
in-window rate can reach at most 32 x 0.748 = 23.9 weights a cycle
(334 cycles for 1,000 in-window voxels) with this format, whatever the
tile does, which is the bound of section 9.4 of the specification. The 250 cycles hold for a tube of 1,000 lane slots (32 slots
a cycle), not for 1,000 in-window voxels.

2 Changes
---------

Each change below was tried on a patched copy where a patch is named,
and estimated where not. Measured figures are the means of
forward_sustained over seeds 1 to 8, whose standard deviation is 0.18
to 0.28 slots between seeds, so differences below about 0.2 slots are
not resolved. Cells are the synthesized standard cells of the patched
tile by the project's synthesis script, against 35,025 for the
release. A pool entry costs about 333 cells (the pool is 5,990 cells
for 18 entries).

=============================  ==========  ==========  ==========  =======  ============================
change                         expected    slots       in-window   cycles   cells a tile
                               slots,      a cycle     a cycle     (1,000)
                               in-window
=============================  ==========  ==========  ==========  =======  ============================
release                        none        28.53       21.32       375.2    35,025
pool of 24 entries             1.1, 0.8    29.43       22.00       363.7    about +2,000
pool of 32 entries             1.7, 1.3    29.55       22.09       362.3    about +4,700
weights formed during the      1.1, 0.8    29.40       21.98       364.0    +488, with 301 flops fewer
read (weights_in_flight)
rows started at the bank       1.5, 1.1    29.18       21.80       366.9    +117
owned (walker_bank_order)
both of the above              2.0, 1.5    29.54       22.08       362.3    +554
weights_in_flight, pool 24     1.5, 1.1    29.51       22.06       362.8    about +2,500
pool organized by bank         0 or less   not tried                        about the same as the pool
faster setup                   0.05, 0.04  not tried                        about 400
dispatcher feeding ahead       0.03, 0.02  not tried                        about 400 a tile
two-voxel words                0, 4.3      not tried                        sixteen image SRAMs
=============================  ==========  ==========  ==========  =======  ============================

The changes act on the read path, the coalescer and the grants as
listed below.

=============================  ========================  ==================  ===================
change                         five-cycle read path      coalescer lookup    grant rules
=============================  ========================  ==================  ===================
larger pool                    unchanged                 unchanged           unchanged
weights_in_flight              unchanged, weight and     unchanged           unchanged, back
                               voxel meet at E5                              mode as before
walker_bank_order              unchanged                 unchanged           unchanged
pool organized by bank         unchanged                 unchanged           unchanged
faster setup                   unchanged                 unchanged           unchanged
dispatcher feeding ahead       unchanged                 unchanged           unchanged
two-voxel words                sixteen-way rotators,     sixteen buffers     two slots a tile
                               budget to be redone       or two lookups      a cycle
=============================  ========================  ==================  ===================

The monitor's shares on the same eight seeds show where the gains come
from. "Steady" is the issued share of the cycles outside the batch tail,
which is what a stream without end would see.

=============================================  ======  ==========  =====  ======
build                                          issued  other bank  tail   steady
=============================================  ======  ==========  =====  ======
release                                        89.2%   6.8%        3.0%   91.9%
pool of 24 entries                             92.0%   3.4%        3.3%   95.1%
weights_in_flight                              91.9%   3.5%        3.4%   95.2%
walker_bank_order                              91.2%   4.5%        3.3%   94.2%
weights_in_flight, walker_bank_order           92.3%   3.1%        3.1%   95.3%
weights_in_flight, pool of 24 entries          92.2%   3.1%        3.2%   95.3%
=============================================  ======  ==========  =====  ======

2.1 Pool size
~~~~~~~~~~~~~

A word holds a pool credit from its emission until it leaves the pool,
and in forward projection the weight pipeline ahead of the pool holds
six of the 18 credits (slot stage and five weight stages), so only
about twelve words can wait for their banks. Six more entries halve
the other-bank loss (6.8% to 3.4% of tile cycles), and fourteen add
0.12 slots a cycle more. The read path, the coalescer lookup and the
grant rules are untouched. The pool's lowest-match select and head
multiplexer grow with it.

2.2 Weights formed during the read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In forward projection the pool holds the slot fields (mask, iu, iv and
g of each slot, 64 bits) instead of the weights, and the lanes form
the weights from the pool's head while the word is read, as the
architecture plans. The table read and the two weight multipliers take
five cycles, so the weight reaches the lane input at E5 with the voxel,
and the five-cycle read path keeps its registers and its length. A word
then holds its credit for one cycle before the pool instead of six, so
the 18 entries act like about 24. The five 64-bit stages that carried
the weights beside the request are removed, and a 2:1 multiplexer per
lane field chooses the walker's slot stage in back-projection.

Back-projection is unchanged: the contribution travels with the
request, so its weights are still formed ahead of the pool, the pool
entry is still 90 bits, and the grant rule (send the head of the owned
bank only when granted) and the coalescer's one-cycle lookup see the
same traffic (workload: 15.44 slots a cycle in both builds).

The head now feeds the lanes' table reads in its own cycle, so the
patch chooses the entry for the next cycle a cycle ahead, from the
state after the present cycle's pop and write and the owned bank plus
one (the slot advances by one every cycle, section 6.4 of the
specification, and the pool is empty whenever the tile's clock is
stopped, since ``busy`` covers queued words). In synthesis the head to
table read path has +20.8 ps and the new select path -36.5 ps, against
a release whose synthesized worst path is -127.1 ps in the setup
multiplier (the routed release meets timing at +16.8 ps).

2.3 Walker order by bank
~~~~~~~~~~~~~~~~~~~~~~~~

Words of a row lie in consecutive banks, as the bank slots do, so the
patch starts each row at the word whose bank the tile will own when the
word reaches the pool, and wraps round to the row's first word. It
recovers a third of the other-bank loss alone and little more on top
of weights_in_flight, because a row of six words wraps with a lag of
two banks and rows that miss the target start at their first word. It
adds a subtraction, a compare and a wrap to the row advance, which is
already the walker's worst path, and the synthesized slack of that path
falls from -26.8 ps to -59.2 ps. The read path, coalescer and grants
are untouched.

2.4 Candidates not tried
~~~~~~~~~~~~~~~~~~~~~~~~

* A pool organized by bank (eight queues) holds no more words than the
  shared pool of the same size and stalls the walker as soon as one
  bank's queue is full, so it can only lose slots. Its one gain is a
  head multiplexer by slot instead of the lowest-match select.
* Skipping out-of-window planes faster recovers nothing in this run,
  which has no such planes. Elsewhere a plane costs three cycles of the
  plane generator, hidden behind the word iterator unless the plane
  holds fewer than three words.
* Setup already overlaps the walk. A divider and root at two bits a
  step would shorten the first tube's setup from about 54 to about 40
  cycles, 0.05 slots a cycle in this run and nothing in a stream.
* Feeding tiles ahead (a second descriptor register in the tile or a
  queue per tile in the dispatcher) removes the 0.1% of dispatch gaps
  but commits events earlier, which lengthens the tail.
* Narrower or window-aligned words change the word format that the
  requirements fix (eight image banks of 256 x 64, four voxels a word),
  so they were counted in the bench (``word_shapes.patch``) and not
  built. Over seeds 1 to 8, 74.8% of the slots of the four-voxel words
  that the tubes read lie in the window. Two-voxel words would raise
  that to 89.8%, and four-voxel words placed at the start of each run
  of weighted voxels in a row to 81.1%. Two-voxel words need sixteen
  image banks of 512 x 32 and two words a tile a cycle to keep four
  lanes busy, so the rotators, the slot rotation and the coalescers
  double. At the slot use of weights_in_flight they would give about
  29.40 x 0.898 = 26.4 in-window weights a cycle (303 cycles). A word
  placed at any x offset spans two stored words in two banks, which
  halves the words the banks can deliver, so it loses more than it
  gains. Seed 1 counts these words.

.. code-block:: text

   word shapes: 54015 four-voxel words (74.8% of slots in window), 89669 two-voxel words (90.1%), 49919 run-aligned four-voxel words (80.9%)

3 Choice
--------

The change to build is weights_in_flight. It recovers half of the
other-bank loss, the same as six more pool entries, for 488 cells
(1.4% of the tile) instead of about 2,000, and it removes 301 flops.
It leaves the read path, the coalescer lookup, the grant rules and the
tile ports as they are. Over seeds 1 to 8 it reaches 29.40 lane slots
and 21.98 in-window weights a cycle, 364.0 cycles for 1,000 in-window
voxels (seed 1, the sign-off seed: 29.01, 21.69 and 368.9), and 95.2%
of a tile's cycles issue a word outside the batch tail. The walker
order adds too little for its timing cost, and six more pool entries
on top (29.51 slots a cycle) add 0.11 slots, within the spread between
seeds, for about 2,000 cells.

No change to the tile reaches 250 cycles for 1,000 in-window voxels.
Even with every bank slot used, four-voxel words aligned to x give at
most 23.9 in-window weights a cycle (334 cycles), and the measured
steady state of 95% gives about 22.8 (351 cycles) without the tail.

4 Runs
------

Each build applies its patches to a copy and builds the bench with two
threads, two builds at a time (the first build of the release took
four). ``make`` reads the include with
``-f Makefile -f experiments/experiments.mk`` until the Makefile
includes it, and ``$seeds`` stands for ``forward_sustained/1`` to
``forward_sustained/8``. The runs were these.

.. code-block:: text

   make -f Makefile -f experiments/experiments.mk experiment NAME=released EXPERIMENT_RUNS=forward_sustained EXPERIMENT_THREADS=2
   make -f Makefile -f experiments/experiments.mk experiment NAME=pool24 EXPERIMENT_RUNS=forward_sustained EXPERIMENT_THREADS=2
   make -f Makefile -f experiments/experiments.mk experiment NAME=pool32 EXPERIMENT_RUNS=forward_sustained EXPERIMENT_THREADS=2
   make -f Makefile -f experiments/experiments.mk experiment NAME=weights_in_flight EXPERIMENT_THREADS=2
   make -f Makefile -f experiments/experiments.mk experiment NAME=walker_bank_order EXPERIMENT_THREADS=2
   make -f Makefile -f experiments/experiments.mk experiment NAME=weights_in_flight+walker_bank_order+pool_lead2 EXPERIMENT_THREADS=2
   make -f Makefile -f experiments/experiments.mk experiment NAME=weights_in_flight+pool24 EXPERIMENT_RUNS="$seeds forward_basic back_basic workload" EXPERIMENT_THREADS=2
   make -f Makefile -f experiments/experiments.mk experiment NAME=word_shapes EXPERIMENT_RUNS="$seeds" EXPERIMENT_THREADS=2
   make -f Makefile -f experiments/experiments.mk experiment-rerun NAME=... EXPERIMENT_RUNS="$seeds"
   make -f Makefile -f experiments/experiments.mk experiment-cells NAME=... THREADS=2

The rerun was made for released, pool24, pool32, weights_in_flight,
walker_bank_order and weights_in_flight+walker_bank_order+pool_lead2,
and the cell count for released, weights_in_flight, walker_bank_order
and weights_in_flight+walker_bank_order+pool_lead2. The build of pool32
predates the monitor, so it has no shares. The monitor only reads the
tiles' signals, and the release with it gives the figures of R47.

Seed 1 of each build gave the figures below (slots, in-window weights,
cycles for 1,000 in-window voxels).

.. code-block:: text

   released                                        28.64  21.41  373.6
   pool24                                          29.21  21.84  366.3
   pool32                                          29.72  22.22  360.1
   weights_in_flight                               29.01  21.69  368.9
   walker_bank_order                               29.63  22.15  361.2
   weights_in_flight+walker_bank_order+pool_lead2  29.85  22.31  358.5
   weights_in_flight+pool24                        29.18  21.82  366.7

weights_in_flight, walker_bank_order and their combination passed all
25 runs of ``make bench`` (eleven tests and the fourteen further
reset_core seeds) on the patched copy, so the reference model, the
integral and sum checks and the bench's protocol checks hold for them.
The other builds ran only the runs named. The runs above used the
bench of release 1.0. weights_in_flight was built again on the present
bench, whose walker bound and directed reset case are those of R51,
and passed all 25 runs with the same figures.

.. code-block:: text

   make -f Makefile -f experiments/experiments.mk experiment NAME=weights_in_flight EXPERIMENT_BUILD=build/experiments/rebased-weights_in_flight
   forward_sustained       1  pass  fwd_weights_per_cycle 29.01 fwd_window_weights_per_cycle 21.69 fwd_cycles_per_1000_window_voxels 368.9
   workload                1  pass  bp_window_start_ns 2670 bp_window_end_ns 10318 bp_weights_per_cycle 15.44 bp_window_weights_per_cycle 11.23
   weights_in_flight: 0 failing

5 Not checked
-------------

* Timing comes only from synthesis of the tile. No patched tile was
  placed or routed, and the cluster was not synthesized, though no
  change reaches it.
* Sign-off's mutants, coverage and gate-level runs, and the formal
  proofs of the surviving mutants (R44), were not run on a patched
  tile. weights_in_flight changes the tile's pool and lanes, so those
  proofs would need new patches of the mutants.
* The monitor's classes are exact for the cycle counts, but the
  out-of-window slots are counted on emitted words, which equal the
  issued words only over a whole window.
* The tail depends on the bench's batch of 144 events, so the bench's
  figures understate a stream without end by 2.5% to 4.8%.
