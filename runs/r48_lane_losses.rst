.. ----------------------------------------------------------------------
.. r48_lane_losses.rst    Lane slot losses of the sustained forward run
.. ----------------------------------------------------------------------

R48 Lane slot losses of the sustained forward run
=================================================

The sustained forward run of the sign-off bench forms 28.64 of the
cluster's 32 lane slots a cycle and 21.41 in-window weights a cycle,
373.6 cycles per 1,000 in-window voxels a tile (R47). This run accounts
for every tile cycle of that run's measured window and sets the losses
against the bounds of specification 9.4. It ran at commit 90463a4, whose
RTL and bench are those of the release (seed 1, 0.937 ns). No layout was
run.

1 Monitor
---------

``make lane-losses`` builds the bench with four more files and runs
``forward_sustained``. The bench, its figures and ``designs/*.json`` are
unchanged, and sign-off does not read these files.

================================  =============================================
file                              content
================================  =============================================
``tests/lane_losses_bind.sv``     binds ``lane_probe`` into every
                                  ``torp_tile`` and the monitor into the bench
``tests/lane_probe.sv``           plane causes per tag, a shadow of the slot
                                  stage, weight pipeline and pool, and one
                                  condition per cycle class
``tests/lane_losses_monitor.sv``  samples the eight probes and gate enables
                                  on the falling edge of ``clk_core``, logs
                                  one class per tile cycle and reports each
                                  measured window of the bench
``tests/lane_losses_pkg.sv``      class codes and names
================================  =============================================

The probe follows every word from the walker to the bank request. At
emission each slot gets its cause: inside both windows (the walker's
mask), outside the lateral window, outside the TOF window (an x-major
slot whose plane failed the TOF test) or beyond the line's end (an
x-major slot whose plane the generator never derived). The shadow moves
with ``stage_valid`` and with the pool's own write and read selects, and
the probe stops the run when the shadow's tag and row differ from the
word that the tile sends.

Each tile cycle is taken from the state at the falling edge before the
rising edge that ends it. A word counts as sent only when the tile's
gate enable lets that edge through. The cycle classes, each with its own
condition, are listed below.

=============================================  ====================================================
class                                          condition
=============================================  ====================================================
word sent                                      ``issue`` and the gate enable
word for the owned bank held                   ``available`` and no word sent
pool holds words, none for the owned bank      pool occupied and not ``available``
pool empty, words in the weight pipeline       pool empty, a word in the slot stage or stages 1 to 5
pool empty, walker on a record                 as above with no word in flight, walker on a record
pool empty, walker deriving planes             as above with no record, plane generator busy or a
                                               record waiting
tube still in setup                            as above with the walker idle, descriptor held or
                                               setup busy
no tube, results pending                       pool, pipeline, walker and setup empty, a tag busy
                                               or a result held
no tube, tile idle                             pool, pipeline, walker and setup empty, no tag busy
                                               and no result held
=============================================  ====================================================

The monitor stops the run when a tile cycle is claimed by no class or
by two. At each window's end it checks that the classes add to eight
times the window's cycles, that no cycle of the window is missing from
the log, and that the slots sent, the slots inside both windows and the
tubes taken equal the bench's own counts from the reference model. The
build takes about 9 minutes at four threads and the run 1 minute.

``make lane-losses-bad`` builds a copy of the probe whose pipeline class
is never claimed. That run stops at the first such cycle, as it must::

  LANE LOSSES FAIL: tile 1 cycle 3467 claimed by 0 classes (000000000)
  lane-losses-bad: the probe without the pipeline class was rejected, as it must be

2 Sustained run
---------------

The measured window runs from cycle 3,403 (first event accepted) to
10,946 (last result), 7,544 cycles and 60,352 tile cycles. It holds 144
tubes: 70 x-major (48 of the x-major kind and 22 dense lines) and 74
y-major (48 and 26), none empty, with 1,120.5 and 1,122.9 voxels inside
both windows per tube (1,121.7 on average). The monitor's report
reproduces the bench's figures::

  sustained forward: 144 events, 216060 lane slots, 161530 in-window voxels, 7544 cycles
  LANES slots a cycle 28.64, inside both windows a cycle 21.41, cycles per 1,000 slots a tile 279.3, per 1,000 in-window voxels a tile 373.6
  LANES window 1 classes add to 8 x 7544 tile cycles and match the bench's slots, voxels and events

The tile cycles of the window fall into the classes below. A no-word
cycle is counted under the axis of the oldest tube whose words it waits
for, and under none when the tile has no tube. The last column counts
the cycles before a tile's first word of the window or after its last.

=========================================  ======  ======  ======  =====  ======  =======
class                                      all     x       y       none   share   at ends
=========================================  ======  ======  ======  =====  ======  =======
word sent                                  54,015  23,155  30,860         89.50%  0
word for the owned bank held               0                              0.00%   0
pool holds words, none for the owned bank  4,122   1,548   2,574          6.83%   25
pool empty, words in the weight pipeline   48      24      24             0.08%   48
pool empty, walker on a record             8       4       4              0.01%   8
pool empty, walker deriving planes         76      60      16             0.13%   76
tube still in setup                        432     216     216            0.72%   432
no tube, results pending                   88                      88     0.15%   88
no tube, tile idle                         1,563                   1,563  2.59%   1,563
total                                      60,352  25,007  33,694  1,651  100%    2,240
=========================================  ======  ======  ======  =====  ======  =======

In 681 of the 4,122 cycles without a word for the owned bank, the
walker was also held by a full pool. The slots of the 54,015 words sent
divide as listed below.

==========================  =======  ======  =======  ======
slots                       all      x       y        share
==========================  =======  ======  =======  ======
inside both windows         161,530  78,436  83,094   74.76%
outside the lateral window  54,530   14,184  40,346   25.24%
outside the TOF window      0        0       0        0.00%
beyond the line's end       0        0       0        0.00%
total                       216,060  92,620  123,440  100%
==========================  =======  ======  =======  ======

Between its first and last word a tile loses cycles only to the owned
bank: every cycle of the other classes lies at a tile's ends. The ends
cost 2,240 tile cycles (3.7%), 54 cycles of setup for each tile's first
tube, the tiles that wait for their first event or finish before the
last, and each first word's way through the weight pipeline. Inside the ends the tiles send
in 54,015 of 58,112 cycles, 92.95%. No slot is lost to the TOF window,
because at the run's settings it reaches 32 voxels either side of the
bin centre, which covers every line of the run.

3 Batches by axis
-----------------

The same run then measures three batches of 24 tubes of one kind each,
which give the split by axis with tubes of one axis only. The table
lists each window's classes in tile cycles.

=========================================  =========  =========  =========
class                                      x-major    y-major    z-major
=========================================  =========  =========  =========
window (cycles)                            1,188      1,517      498
word sent                                  7,552      9,902      2,568
pool holds words, none for the owned bank  742        898        458
pool empty (pipeline, record, planes)      176        88         88
tube still in setup                        432        432        432
no tube (results pending, idle)            602        816        438
total                                      9,504      12,136     3,984
slots inside both windows                  88.61%     67.44%     66.76%
sending inside a tile's ends               91.35%     92.00%     85.80%
lane slots a cycle                         25.43      26.11      20.63
cycles per 1,000 slots a tile              314.6      306.4      387.9
cycles per 1,000 in-window voxels a tile   355.1      454.3      580.9
=========================================  =========  =========  =========

No word for the owned bank was held in any batch. The x-major batch
lost 6 slots beyond a line's end and none outside the TOF window. Each
batch is short, three tubes a tile, so its ends weigh far more than in
the sustained window: setup alone is 54 cycles a tile in each, and a
z-major tube has at most eight planes.

4 Bounds
--------

Specification 9.4 derives two bounds. Words of four voxels along x put
2/3 of a y- or z-major tube's slots inside its windows and
1 / (1 + (s_u + s_v) / 2) of an x-major tube's, 74.4% for the run's mix
against 74.8% measured. The slot rotation, with the 18-word pool and
the seven cycles from emission to the pool, lets a tile send in 93.0%
of its cycles even with a walker that never pauses (``make lane-bound``,
a cycle model of the tile's issue rule over the run's tube kinds). The
measured losses compare with the bounds as follows.

=================================  ================  ========  =================
figure                             bound             measured  loss
=================================  ================  ========  =================
in-window share of sent slots      74.4% (derived)   74.76%    word organization
tile cycles sending, inside ends   93.0% (rotation)  92.95%    owned bank
tile cycles sending, whole window  93.0%             89.50%    ends, 3.7%
cycles per 1,000 slots a tile      268.9             279.3
cycles per 1,000 in-window voxels  360.5             373.6
=================================  ================  ========  =================

The rotation model agrees with each batch within 1.4 points (x 92.4%
against 91.35%, y 92.7% against 92.00%, z 87.2% against 85.80%). So the
250 cycles of the requirement are lost in three steps: 250 cycles per
1,000 lane slots become 334.4 per 1,000 in-window voxels through the
word share, 359.8 through the owned bank, and 373.6 through the ends of
the window. The model gives 97.6% sending with a pool of 26 words.

5 Not covered
-------------

* The monitor runs on the RTL only, and on seed 1 of one test. The
  netlists were not run with it.
* A no-word cycle is put under one tube's axis: the oldest tube with
  words in the pool or the pipeline, else the walker's or the setup's
  tube. Cycles in which two tubes share the pool count under the older.
* The classes describe the tile. The top's side of a word (crossbar,
  SRAM, return) is not seen. In forward mode a word needs no grant, so
  only a stopped tile clock could hold a word for the owned bank, and
  that class stayed empty.
* The walker's cycles inside a tile's ends are not split further: no
  such cycle was lost to the walker in this run, but the monitor does
  not show where the walker paused while the pool still held words.
* The probe follows words in forward mode only. In back-projection the
  pool is written at stage 8 and a word leaves only under a grant, which
  the shadow does not follow, so the monitor is not meant for the
  workload run.
* Each class below the third is conditioned on the classes above it
  being empty, so an overlap can only arise among the first three and
  against the lower classes' own terms (``walker_active``, the setup
  state). The bad input shows a cycle that no class claims, and no
  input was made in which two classes claim one.
* The rotation bound rests on a model of the issue rule with an ideal
  walker and tubes drawn like the bench's, not on the RTL itself, and
  its share of 74.6% comes from floating-point windows.

6 Recovery
----------
