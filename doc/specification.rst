==========================
Squamish-DSC specification
==========================

Squamish-DSC (top module ``dsc_culler``) is the displaced-shell culler of one
ray-tracing unit. It sits between the traversal block on its west side and the
intersection block on its east side. For every pair of a ray and a base
triangle it walks the triangle's displacement pyramid, tests the hull of each
child sub-triangle against the ray, and passes the surviving micro-triangles on
as candidates. The block is one flat hard macro on ASAP7 with five SRAM macros.
The datapath runs on ``clk_core`` at 1.1 GHz (0.909 ns) and the register file on
``clk_apb`` at 100 MHz, asynchronous to it.

The number of child-test lanes is the parameter ``LANES``. It is 2 by default,
and 4 is also legal. At four lanes one parent (four child tests) is issued per
cycle. At two lanes a parent is issued every other cycle and each lane tests two
children in turn. Three lanes are not supported, because four children do not
divide over three lanes.

The block is built in two revisions on the same base layers. Revision 2 is a
metal-only change of revision 1 that adds the counter freeze
(``CONTROL[1]``, see Counter freeze), and ``ID`` reads 0x44534302 in it against
0x44534301 in revision 1. Everything else in this specification holds for both.

Ports, field layouts, registers and the outcome of requests that meet on one
resource are specified in ``interface.rst``.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Estimated cells
   * - ``dsc_ray_setup``
     - Ray intake, conversion, dominant axis, directed dividers, ray buffer
       write and port arbitration, slot free list. One ray every 8 cycles or
       better.
     - 6,000
   * - ``dsc_base_setup``
     - Descriptor intake and framing, ray buffer read, transform into ray
       space, context write, admission. One job every 8 cycles or better.
     - 12,000
   * - ``dsc_context``
     - Context table of 8 entries in clock-gated registers, read every cycle
     - 5,500
   * - ``dsc_parent``
     - Part of the child base bounds shared by a parent's children, broadcast
       with the context and pyramid word to every lane
     - 4,000
   * - ``dsc_fill``
     - Fill intake, bank states and word counts, bank write
     - 1,200
   * - ``dsc_sequencer``
     - Root queue, issue, work-queue push and pop, outstanding counts,
       work-queue reservation, stall register
     - 3,500
   * - ``dsc_lane`` (one per lane)
     - One child test per cycle
     - 6,200 each
   * - ``dsc_output``
     - Leaf-queue pop, candidate beat, release of context, slot and
       reservation
     - 800
   * - ``dsc_apb``
     - Register file, counters, configuration transfer, synchronizers, reset
       control
     - 1,500
   * - wrappers
     - ``dsc_sram_ray``, ``dsc_sram_pyramid``, ``dsc_sram_queue``,
       ``dsc_clock_gate``, ``dsc_sync``
     - 500

The estimate is 47,500 cells after synthesis at two lanes and 60,000 at four.

Jobs
====

A job is one ray tested against one base triangle. Rays and descriptors pair by
position, so the n-th ray accepted belongs to the n-th complete descriptor. Ray
setup converts each ray, writes it into a free slot of the ray buffer (64 slots)
and queues the slot number in arrival order. Base setup takes the next complete
descriptor and the slot at the head of that queue, reads the ray word, computes
the job's operands and writes them into a free entry of the context table
(8 entries).

In the same cycle as the context write, base setup binds or counts a pyramid
bank and pushes the job's root into the root queue (8 entries). This cycle is
the job's admission. It needs a free context, a ray in the queue, the
configuration received after the last reset, and a bank as described under
Pyramid banks. ``CONTROL.ACCEPT_ALL`` is sampled at admission and kept in the
context, so a configuration change takes effect at a job boundary.

The pyramid of a base triangle with L levels (1 to 4) has ``(4^L - 1)/3``
parent words, 85 at four levels, stored as an implicit 4-ary tree. Parent p has
the children ``4p+1`` to ``4p+4``, child c being ``4p+1+c``, and word p holds the
11-bit UNORM minimum and maximum displacement of those four children. Parents
are at levels 0 to L - 1. Those at level L - 1 are leaf-level parents, and their
children are the ``4^L`` micro-triangles.

A root leaves the root queue, and any other parent leaves the work queue, at
issue. It is tested in the culling loop and retires in the result stage.

* An interior parent with a non-empty survivor mask pushes one work-queue entry
  (context, first child ``4p+1``, mask). Each surviving child is later issued as
  a parent.
* A leaf-level parent writes a leaf-queue entry (context, parent, mask) when its
  mask is not empty.
* Each job keeps an outstanding count. It is 1 at admission and changes at every
  retirement by the number of surviving children of an interior parent, minus
  one.
* The parent that takes the count to zero always writes a leaf-queue entry with
  the end flag. Its mask is empty if that parent is an interior one.

The output stage turns each leaf-queue entry into one candidate beat. When the
job's end beat is accepted, its context, its ray slot and its work-queue
reservation are released.

Job modes
---------

Every job runs in one of three modes, fixed at admission.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Mode
     - Condition
     - Effect
   * - accept all
     - The job is special (see Base setup), ``CONTROL.ACCEPT_ALL`` is set, no
       bank is current, or the bank holds fewer words than ``(4^L - 1)/3``
     - Every child of every parent survives. No pyramid word is read.
   * - reject all
     - Not accept all, and the job's t-interval lies behind the origin or
       beyond t-max
     - Every child of the root is rejected, so the root ends the job.
   * - normal
     - Otherwise
     - Every child is tested.

Accept all overrides reject all. A job of either forced mode still issues its
root, so its end takes the normal path. ``JOBS_SPECIAL``, ``ERR_PYRAMID`` and
``JOBS_REJECTED`` each count their own condition, so one job can be counted in
both of the first two.

Arithmetic
==========

The reference model is written from this section and is bit-exact with the RTL
in every field named here.

Internal float
--------------

Values are held in a 19-bit float with the exponent range of FP32 and an 11-bit
significand.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [18]
     - Sign
   * - [17:10]
     - Biased exponent e, bias 127
   * - [9:0]
     - Fraction f, with a hidden leading 1

For e from 1 to 254 the value is ``(-1)^s * 1.f * 2^(e-127)``. The encoding with
e = 0 is zero. Every zero that an operation produces is +0 (all bits 0), and a
-0 input is treated as zero. The encoding with e = 255 is non-finite, infinity
when the fraction is 0 and NaN otherwise. There are no subnormals. The largest
finite value is ``(2 - 2^-10) * 2^127`` (max below) and the smallest normal is
``2^-126``. An interval is 38 bits, the upper bound in [37:19] and the lower
bound in [18:0].

Rounding
--------

Every operation takes the exact real result and rounds it to 11 significant
bits, toward minus infinity (RD) for a lower bound and toward plus infinity (RU)
for an upper bound. Results outside the normal range are then replaced as
follows.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Exact result x
     - RD
     - RU
   * - x = 0
     - +0
     - +0
   * - 0 < x < 2^-126
     - +0
     - 2^-126
   * - -2^-126 < x < 0
     - -2^-126
     - +0
   * - x > max after rounding
     - +max
     - +infinity
   * - x < -max after rounding
     - -infinity
     - -max

Zero times infinity is 0. A finite FP32 input beyond max converts to an
interval with an infinite bound, which alone does not make a job special, and
a product of such a bound with 0 is 0.

An FP32 input v enters as the interval ``[RD(v), RU(v)]``. A NaN or infinity
becomes non-finite and marks its job special. An FP32 subnormal is a tiny
value under the underflow rows above, and a normal value is rounded to 11
significant bits in each direction.

Interval operations
-------------------

For intervals ``a = [al, ah]`` and ``b = [bl, bh]``:

* add: ``[RD(al + bl), RU(ah + bh)]``
* subtract: ``[RD(al - bh), RU(ah - bl)]``
* multiply: the lower bound is the least RD of the four endpoint products, the
  upper bound the greatest RU of the four
* divide by c, which must not contain zero:

  - c > 0: lower is ``RD(al/ch)`` if al >= 0, else ``RD(al/cl)``. Upper is
    ``RU(ah/cl)`` if ah >= 0, else ``RU(ah/ch)``.
  - c < 0: lower is ``RD(ah/ch)`` if ah >= 0, else ``RD(ah/cl)``. Upper is
    ``RU(al/cl)`` if al >= 0, else ``RU(al/ch)``.

* hull of several intervals: the least lower bound and the greatest upper bound

Comparisons are on values, and +0 equals -0.

A UNORM code k (0 to 2047) stands for ``k/2047``. Code 0 gives [0, 0], code
2047 gives [1, 1], and any other code gives ``[RD(k/2047), RU(k/2047)]``, whose
bounds are one ulp apart. A child's displacement interval H takes the lower
bound of its minimum code and the upper bound of its maximum code. A child whose
minimum code is above its maximum is tested with that H all the same.

Ray setup
---------

The dominant axis kz is the index of the largest ``|d|``, found by comparing
bits [30:0] of the three FP32 direction components as unsigned integers, with
ties going to the lowest index. Then ``kx = (kz + 1) mod 3`` and
``ky = (kz + 2) mod 3``. With ``[dz]`` the interval of ``d[kz]``, the shear
constants are ``Sx = [d[kx]] / [dz]``, ``Sy = [d[ky]] / [dz]`` and
``Sz = [1, 1] / [dz]``. When ``[dz]`` contains zero (a zero or subnormal
dominant component) the divisions are skipped, their results are 0 and the ray
is special. The stored t-max is ``RU(t-max)``.

A ray is special when any of its seven FP32 inputs (origin, direction, t-max) is
non-finite, when ``[dz]`` contains zero, or when Sx, Sy or Sz is non-finite.

.. list-table:: Ray buffer word (one slot)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [95:0]
     - Origin x, y, z, FP32 as received, x lowest
   * - [114:96], [133:115]
     - Sx lower, upper
   * - [152:134], [171:153]
     - Sy lower, upper
   * - [190:172], [209:191]
     - Sz lower, upper
   * - [228:210]
     - t-max, rounded up
   * - [230:229]
     - kz
   * - [231]
     - Special
   * - [255:232]
     - Ray ID

Base setup
----------

Base setup converts the vertices ``v_i`` and direction vectors ``d_i``
(i = 0 to 2), the displacement scale and bias, and the ray origin o. The
operations below are done in the order written, every one of them an interval
operation.

::

   q_i[k]  = ([v_i[k]] + [bias] * [d_i[k]]) - [o[k]]    for k = 0..2
   w_i[k]  = [scale] * [d_i[k]]
   x_i     = q_i[kx] - Sx * q_i[kz]
   y_i     = q_i[ky] - Sy * q_i[kz]
   dx_i    = w_i[kx] - Sx * w_i[kz]
   dy_i    = w_i[ky] - Sy * w_i[kz]

   P0 = (x_0, y_0)
   E1 = (x_1 - x_0, y_1 - y_0)
   E2 = (x_2 - x_0, y_2 - y_0)
   DX = hull(dx_0, dx_1, dx_2)
   DY = hull(dy_0, dy_1, dy_2)

   z'_i = q_i[kz] + w_i[kz]
   Z    = hull(q_0[kz], q_1[kz], q_2[kz], z'_0, z'_1, z'_2)
   T    = Sz * Z

Within each line, a product is formed before the sum or difference that uses
it.

A job is special when its ray is special, when any FP32 input of its descriptor
is non-finite, or when any result above (q, w, x, y, dx, dy, P0, E1, E2, DX, DY,
z', Z, T) is non-finite. A job that is not accept all is rejected whole when
``T.upper < 0`` or ``T.lower > t-max``.

.. list-table:: Context entry, packed from bit 0 upward
   :header-rows: 1
   :widths: 40 20 40

   * - Field
     - Bits
     - Notes
   * - Ray ID, base triangle ID
     - 24, 24
     -
   * - Ray slot
     - 6
     -
   * - Levels, L - 1
     - 2
     -
   * - Bank
     - 1
     -
   * - Mode
     - 2
     - 0 normal, 1 accept all, 2 reject all
   * - P0.x, P0.y, E1.x, E1.y, E2.x, E2.y, DX, DY
     - 38 each
     - Intervals

The entry is 363 bits wide.

Child test
----------

Each node of the tree has a level l (the root is at level 0), a cell (i, j)
with ``0 <= i, j < 2^l`` and an orientation, upright or inverted. In barycentric
coordinates, u being the weight of vertex 1 and v that of vertex 2, an upright
cell (i, j) has the corners (i, j), (i+1, j) and (i, j+1) scaled by ``2^-l``,
and an inverted cell has (i+1, j), (i, j+1) and (i+1, j+1). The root is the
upright cell (0, 0).

.. list-table:: Child cell mapping, parent cell (i, j) at level l, children at level l+1
   :header-rows: 1
   :widths: 10 45 45

   * - Child
     - Upright parent
     - Inverted parent
   * - c0
     - (2i, 2j) upright, corner at vertex 0
     - (2i+1, 2j+1) inverted, corner opposite vertex 0
   * - c1
     - (2i, 2j) inverted, centre
     - (2i+1, 2j+1) upright, centre
   * - c2
     - (2i+1, 2j) upright, corner toward vertex 1
     - (2i, 2j+1) inverted, corner toward vertex 2
   * - c3
     - (2i, 2j+1) upright, corner toward vertex 2
     - (2i+1, 2j) inverted, corner toward vertex 1

A pyramid builder must use the same mapping, because a mask bit and a word's
child field are tied to it.

A child at level l' with cell (ci, cj) lies in the box
``u in [u0, u1] = [ci, ci+1] * 2^-l'`` and ``v in [v0, v1] = [cj, cj+1] * 2^-l'``.
Its x interval is formed in this order, and its y interval alike from P0.y,
E1.y, E2.y and DY.

::

   U.lower = RD(u0 * E1.x.lower) if E1.x.lower >= 0 else RD(u1 * E1.x.lower)
   U.upper = RU(u1 * E1.x.upper) if E1.x.upper >= 0 else RU(u0 * E1.x.upper)
   V       = [v0, v1] * E2.x, in the same way
   S       = P0.x + U
   B       = S + V
   D.lower = RD(DX.lower * H.lower) if DX.lower >= 0 else RD(DX.lower * H.upper)
   D.upper = RU(DX.upper * H.upper) if DX.upper >= 0 else RU(DX.upper * H.lower)
   X       = B + D

The child is rejected when ``X.lower > 0``, ``X.upper < 0``, ``Y.lower > 0`` or
``Y.upper < 0``. S depends only on ci, so the parent stage can form it once for
the children that share it. The box corners are dyadic, so U and V need only a
small integer multiply and an exponent shift before rounding.

Culling loop
============

Cycle numbers count from the cycle in which the issue registers drive a
parent's pyramid read at the bank's macro pins.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - Issue. Node address and chip enable at the bank's pins, context index
       and node registered.
   * - 1
     - Pyramid read, context table read, parent base bounds started
   * - 2 to 3
     - Parent base bounds finished and broadcast to the lanes, pyramid word
       held
   * - 4
     - Lane input register, UNORM conversion, bound selection
   * - 5
     - Child base bounds, displacement multiply
   * - 6 to 7
     - Directed adds
   * - 8
     - Zero test
   * - 9
     - Survivor mask registered. Sequencer builds the entry and updates the
       outstanding count.
   * - 10
     - Work-queue or leaf-queue write at the macro pins

At two lanes the parent is issued in two consecutive cycles, children 0 and 1
first, and its entry is written in cycle 11.

At four lanes the context index of the read stage fans out to the select of
every geometry field of the context table, across a column twice as wide, and
after placement that path was 100 ps short. The sequencer therefore also keeps
eight one-hot copies of the index, one for each geometry field, and each field
is selected by its own copy. A copy is loaded from the decoded issue-stage
index with the read stage's enable, so it equals the decoded read-stage index
in every cycle, and the sequencer asserts that it does. This moves the decoder
across the register and duplicates the register, and the cycle behaviour is
unchanged. At two lanes the index register alone selects.

Latency bound
-------------

A parent's work-queue or leaf-queue write reaches the macro pins no later than
cycle 13, counting only cycles in which the stall is not asserted. The stall
freezes every stage, so a stalled parent keeps its place and the bound is
counted in unstalled cycles. Without back-pressure the bound holds in clock
cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - LANES
     - Write in cycle
     - Bound
     - Spare cycles
   * - 4
     - 10
     - 13
     - 3
   * - 2
     - 11
     - 13
     - 2

The spare cycles are the reserve for duplicated broadcast registers and stage
boundaries moved after placement. By the circuit duplication law and the
time-invariance laws of "Elementary Microarchitecture Algebra" (sections
"Circuit Duplication Law", "Time-Invariance Laws" and "Retiming the
Pipeline"), a cloned register or a register moved across combinational logic
keeps the cycle behaviour when the moved register keeps its stall enable. The
equivalence checker proves each such change against the RTL. The bound is
asserted in the sequencer in every run, and the bench run ``+test=latency``
checks the end-to-end arrival of candidates.

Flow control
============

The ray, descriptor, fill and candidate ports are valid/ready streams. Inside
the block the work queue can never fill, because of the reservation, and the
only back-pressure into the loop is the stall from the leaf queue.

Work-queue reservation
----------------------

A job of L levels has ``(4^(L-1) - 1)/3`` interior parents, and each pushes at
most one work-queue entry. A root is issued only when that many of the 128
entries can be reserved, and the reservation is released with the job's end
beat.

.. list-table::
   :header-rows: 1

   * - L
     - 1
     - 2
     - 3
     - 4
   * - Reserved entries
     - 0
     - 1
     - 5
     - 21

Six four-level jobs reserve 126 entries, so six can be in flight at once, and a
seventh would need 147.

Stall
-----

The leaf queue is 128 entries deep. Its occupancy O is a register, and the stall
register S is set in cycle n + 1 when O in cycle n is at or above the threshold
T. A queue write can happen in a cycle only while S is low, because the stall
freezes the result stage with its queue writes and count updates. If O is
T - 1 in cycle n, writes can follow in cycles n and n + 1, and S is high from
cycle n + 2. The occupancy therefore reaches at most T + 1, and ``T + 1 <= 128``
gives the safe maximum of 127. A threshold of 0 would stall an empty block for
good, so written values are clamped to 1 to 127. The reset value is 112.

The stall register is cloned once per lane and once for the sequencer, each
clone computed from the same registered occupancy. In the cycle it is asserted
it freezes issue, the parent stage, every stage of every lane, the result stage
and root issue. The lanes have no skid buffers. Ray and base setup, intake,
fill, the output stage and the APB side keep running. Each frozen stage sits
behind its own clock gate, whose enable includes the stall.

While the stall is asserted, each bank's address and chip enable, and the work
queue's read address, are driven from the stage-1 copy of the read in flight.
The macro repeats that read, so its output stays valid across the stall. A
repeated pyramid read returns the same word, because fill never writes a bank
that a job uses.

Throughput
----------

The named throughput workload is run by ``+test=workload``, which prints
``FIGURE child_tests_per_lane_cycle``, the child tests divided by LANES times
the cycles of its sustained window. The goal is at least 0.95.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - Workload
   * - Jobs
     - 48, every one with a four-level pyramid (85 words)
   * - Geometry
     - Drawn in a frame whose z axis is the nominal normal, from one length s,
       uniform in 2 to 6. Vertex 0 is at the origin, vertex 1 at
       (s, s y1, s z1) and vertex 2 at (s x2, s, s z2), with y1 uniform in
       -0.2 to 0.2, x2 in -0.2 to 0.5, and z1 and z2 in -0.1 to 0.1. Each
       displacement vector is (e, f, 1), with e and f uniform in -0.03 to
       0.03. The scale is 3.5 s and the bias -1.75 s. The ray hits the
       triangle at barycentric (u, v), uniform with u and v in 0.02 to 0.96
       and u + v at most 0.98. Its direction is L (0.4 cos phi,
       0.4 sin phi, 1), so it leans 0.4 across the normal for 1 along it,
       with phi uniform in 0 to 2 pi and L in 0.5 to 2. Its origin is the hit
       point less (1.75 s + g) (0.4 cos phi, 0.4 sin phi, 1), with g uniform
       in 3 to 8, and t-max is 1000. The frame is then mapped to the world by a
       random order of the axes, a random sign for each and a shift uniform in
       -8 to 8 on each
   * - Pyramid ranges
     - Each child's range is 0.5 plus or minus 2 x 2^-level of full scale,
       and each of its two bounds is moved outward by its own uniform random
       amount of up to 0.02 of full scale and clamped to [0, 1]. This keeps
       about two of the four children of every parent
   * - Pyramid reuse
     - 12 consecutive descriptors per pyramid, the first one flagged, four
       pyramids
   * - Ports
     - Rays, descriptors and fill words offered every cycle, ``cand_ready``
       always high, threshold at its reset value
   * - Window
     - From the 6th to the 36th end beat, with ``PARENTS`` read over APB at
       each end

The run gives 0.990 at two lanes, with 2.07 survivors per parent and about 47
parents per job (commit 27f7d42). More children survive at the upper levels,
whose boxes are larger, which lengthens each job and eases the supply argument
below.

At two survivors per parent a job has 1, 2, 4 and 8 parents on its four levels,
15 in all, and sends 8 candidate beats. The sustained rate is one parent per
cycle at four lanes and one per two cycles at two lanes, argued as follows.

*Loop latency.* A parent's entry is written in cycle 10 at four lanes. The work
queue is read in cycle 11, its data is valid in cycle 12 and lands in the
fetch register in cycle 13, and the first child drives the bank pins in cycle
14. The loop latency R is therefore 14 cycles at four lanes and 15 at two.
The bench run ``+test=schedule`` holds every candidate beat of a job that runs
alone to this schedule, one issue slot per parent and R cycles from a parent to
its first child.

*Job residence.* A job's levels follow each other at intervals of R, and its
eight leaf-level parents take 8 issue slots at four lanes and 16 at two. With
the leaf write and about three cycles to the end beat, a job stays in flight
about 63 cycles at four lanes and about 75 at two.

*Jobs in flight.* By Little's law, the jobs in flight equal the job rate times
the residence. One parent per cycle needs a job every 15 cycles, which gives
63/15, about 4.2 jobs in flight, at four lanes. One parent per two cycles needs
a job every 30 cycles, which gives 75/30, about 2.5 jobs, at two lanes. The
reservation admits six four-level jobs, and the 8 contexts and 64 ray slots
admit more, which leaves a margin of 1.4 at four lanes and 2.4 at two. The six
jobs are staggered, so the narrow top levels of some overlap the wide bottom
levels of others.

*Supply.* Base setup needs one job every 15 or 30 cycles against its one every
8 cycles, and the candidate port carries at most 8 beats in 15 cycles. Fill is
the tighter supply. With N descriptors per pyramid, the pyramid in the other
bank gives 15N cycles of work at four lanes and 30N at two. Within that time the
bank must drain and be refilled. Its last job ends one residence after its
admission, which with six jobs in flight is at most 6 x 15 = 90 cycles at four
lanes and 6 x 30 = 180 at two, and the 85 words then take 85 cycles. So N must
be at least (90 + 85)/15, about 12, at four lanes and (180 + 85)/30, about 9,
at two. The workload uses 12.

At one survivor per parent a job holds a single parent in the loop at a time,
and the six-job limit gives about 6/14 of a parent per cycle at four lanes. The
bench run ``+test=cull`` reports that figure, which is not held to the goal.

Pyramid banks
=============

The two pyramid macros are the banks. Fill writes pyramids into them
alternately, bank 0 first after reset, and the k-th pyramid on the fill port
belongs to the k-th descriptor that sets the new-pyramid flag.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - EMPTY
     - No pyramid, or released by a later bind
   * - LOADING
     - First word accepted, ``fill_last`` not yet seen
   * - LOADED
     - Pyramid complete and waiting for its flagged descriptor
   * - CURRENT
     - Bound by the latest flagged descriptor

Each bank also keeps its word count (at most 85) and the count of jobs using it.
The rules are:

* Fill starts a pyramid only in an EMPTY bank whose job count is 0 and whose
  turn it is. Otherwise ``fill_ready`` stays low. A LOADED or CURRENT bank is
  never written.
* ``fill_last`` moves the bank from LOADING to LOADED. Words beyond the 85th are
  dropped and counted, and the word count stays 85.
* A flagged descriptor binds the oldest LOADED bank at its admission, which
  waits for one. The bank becomes CURRENT and the bank that was CURRENT becomes
  EMPTY. The released bank keeps its job count until its last job ends.
* A descriptor without the flag uses the CURRENT bank. When no bank is
  CURRENT, the job is accept all and counted in ``ERR_PYRAMID``.
* A job whose L needs more words than the bank holds is accept all and counted
  in ``ERR_PYRAMID``, so no unwritten word is ever read.
* The flag always binds, whatever the job's mode, to keep the pairing of
  pyramids and descriptors.
* Every job that has a bank counts on it from admission to its end beat.

This cannot deadlock. A waiting flagged descriptor needs the next pyramid, which
fill can always load, because the older of the two pyramids is released first
and its jobs end without further input.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - func
     - shift
     - Notes
   * - ``clk_core``
     - 0.909 ns
     - 10 ns
     - Datapath, macros, counters, core side of the crossings
   * - ``clk_apb``
     - 10 ns
     - 10 ns
     - Register file and APB side of the crossings

In func mode the two clocks are asynchronous. In shift mode they are
synchronous, with the same 10 ns period and rising edges aligned at the ports,
so the scan ports and chains of both clocks are timed.

Either clock may run slower than its period above, in any ratio to the other.
Each reset then lasts at least four periods of each clock added together, and
the edge figures of Reset windows hold at the periods above only.

Configuration writes reach the core by a four-phase request and acknowledge
handshake over two-flop synchronizers (``dsc_sync``), and the data is held
until it is acknowledged. Counter reads take a snapshot by the same handshake
in the other direction. The APB side also sees a synchronized copy of the core
reset. Signals that cross from the candidate side to the ray side of the block,
such as a freed slot, are registered.

Resets
======

``rst_core_n`` and ``rst_apb_n`` are active low. Assertion is asynchronous and
release is synchronized by two flops in the reset's own domain. Registers
outside the reset synchronizers use a synchronous reset or none, because the
kit's scan flops have no asynchronous reset. A clock gate whose registers have a
synchronous reset is enabled while that reset is asserted.

``rst_core_n`` is the ray-tracing unit's core reset. It is shared with the
traversal block, the L1 fill source and the intersection block, which restart
their streams after it, so the positional pairing of rays, descriptors and
pyramids holds across a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Clears every job, context, ray slot, queue pointer, outstanding count,
       reservation, bank state and word count, the partial descriptor in the
       intake, the stall register, the counters and the core copy of the
       configuration. SRAM contents are kept. The ray, descriptor and fill
       ports refuse transfers and ``cand_valid`` is low from the assertion
       until one edge after the release is synchronized. The APB side keeps
       its registers. After the release the APB side sends the whole
       configuration again, and admission waits until it has arrived.
   * - ``rst_apb_n`` alone
     - Returns the APB-side registers to their reset values and holds
       ``apb_pready`` low. The core keeps running on its configuration copy
       until the resend that follows the release replaces it with the reset
       values. Until then the core copy holds either its earlier value or the
       value of a transfer that the reset interrupted, never a mix of the two.
   * - Both
     - Both effects. The single resend follows the later of the two
       synchronized releases.

In revision 2 the counters around each reset follow Counter freeze below.

The minimum assertion length covers the handshake. A signal that crosses
between the clocks takes up to four periods of the receiving clock before the
receiving logic acts on it: up to one period until the next edge, two for the
synchronizer and one for the register that acts on it. A reset must last until
the handshake is idle on both sides, which takes one crossing into each domain.
In the worst case, during a transfer, the reset domain's request or
acknowledge falls, crosses into the other domain, and the other side's answer
crosses back. So each reset must be asserted for at least
``4 x 10 ns + 4 x 0.909 ns = 43.6 ns``, which is 44 ns. The same length
covers the reset's own two synchronizer flops and the core-reset copy seen by
the APB side.

Counter freeze
==============

In revision 2, ``CONTROL[1]`` (``FREEZE_COUNTERS``) holds every counter while it
is in force. It is written like ``ACCEPT_ALL`` and travels to the core in the
same configuration transfer as ``ACCEPT_ALL`` and the threshold, as bit 8 of
the transfer's data register. The core keeps its own copy, which masks every
counter's event. A port transfer at edge e sets its event flop at e (for
example ``ray_accepted`` or ``error_framing``), the counters' event register
takes it through the mask at e + 1, and the count moves at e + 2. A transfer
at edge e is therefore counted unless the freeze is in force after edge e.
With the freeze loaded at edge L, the last transfer counted is the one at
L - 1, and after a clear loaded at L the first is the one at L. Transfers made
while the freeze is in force are never counted, also not after it is cleared.

The APB write completes only after the core's acknowledge has crossed back into
``clk_apb``, so the freeze is in force and its last increment made when the
write completes. Counters are read one at a time, each by its own snapshot, so
a set of counters read under traffic spans many cycles. Software that relates
several counters (parents per job, candidates per ray) sets
``FREEZE_COUNTERS`` first, reads them, and then clears it.

Reset windows
-------------

The core copy clears on a core reset and returns with the resend, and the
APB-side copy clears on an APB reset at once while the core copy keeps its
value until the resend. The figures assume ``clk_core`` at 0.909 ns and
``clk_apb`` at 10 ns, 11 core cycles to an APB cycle. Edges are ``clk_core``
edges counted from the release of the reset pin, the first edge after the
release being edge 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window
     - Core copy loads at edge
     - With a late synchronizer
   * - ``rst_core_n`` release to the resend
     - 27 to 37
     - up to 50
   * - ``rst_apb_n`` release to the resend
     - 25 to 36
     - up to 48

The figures are derived from the RTL below. A synchronizer that goes
metastable takes one more period of its own clock, which gives the last column.
The revision-2 testbench (``+test=freeze_resets``) checks the counters against
the wider ranges.

*Core reset alone.* The counters and the core copy clear with the reset, so the
counters hold 0 until the release. The release passes the core reset
synchronizer at edge 2, and the ports take their first transfer at edge 4. The
APB side sees the synchronized release through its own two flops at the second
``clk_apb`` edge after edge 2 and launches the resend at the third. The request
then takes two synchronizer flops and the load one more edge. With the first
``clk_apb`` edge after edge 2 falling in the k-th core cycle after it (k = 1 to
11), the core copy loads at edge 26 + k. The transfers from edge 4 to the edge
before the load are counted while ``CONTROL[1]`` may read 1, so a counter with
a transfer at every edge, such as ``ERR_FRAMING`` under a stream of beats
without the first-beat marker, reads 4 less than the load edge. Only ``RAYS``
and ``ERR_FRAMING`` can count in this window, because every other event needs
an admitted job, which waits for the same resend, or needs 86 fill words, which
take longer than the window. Once the resend lands the counters hold again,
with those rays and dropped beats in them. ``STATUS`` reads 0 only after the
resend's handshake has closed, so software that waits for ``STATUS`` = 0 after
a core reset finds the freeze in force again.

*APB reset alone.* ``CONTROL`` reads 0 as soon as the port answers, but the
core copy keeps the freeze through the reset, and events in that time are not
counted. The APB side leaves reset at the second ``clk_apb`` edge after the
release and launches the resend at the third, and the core copy loads at the
third ``clk_core`` edge after that. The transfers from the load edge on are
counted. If the reset interrupted a configuration transfer, the core holds the
freeze of either the earlier value or the interrupted write until the resend.

*Both resets.* Both copies clear and the single resend carries 0, so the
counters clear and count from the first transfer at edge 4 of the core release,
as in revision 1. A freeze must be written again.

*Transfers that meet.* A write and a counter read never overlap on APB. A
counter read that completes after a write that sets the freeze returns a value
that holds until the freeze is cleared. A configuration write offered while a
transfer is in progress (the resend, or the closing handshake of an earlier
write) waits with ``apb_pready`` low and then makes its own transfer, so no
freeze or unfreeze is lost. The core keeps the earlier value until that
transfer lands. A write made while the core is in reset completes into the
APB-side copy, and the core-reset window then applies after the release. A
counter read in that window ends with ``apb_pslverr`` until ``STATUS[0]``
clears, and after that returns a snapshot that can still grow until the resend
lands.

Test
====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1

Scan is full. Every flip-flop except the reset synchronizers is a mux-D scan
flop, swapped after floorplan and stitched after global placement into eight
chains. Each chain takes the flops of one clock gate together, in order of
location, because branches of different gates can arrive tens of picoseconds
apart and a shift link between them needs hold buffers. Chains 0 to 6 are on
``clk_core`` and chain 7 is on ``clk_apb``, each on the scan port bit of its
number. ``scan_out`` is 0 in the RTL and is driven by the chains once they are
stitched. No chain ends on the first stage of a synchronizer. ``scan_mode``
bypasses the reset synchronizers, and ``scan_en`` drives the test enable of
every clock gate, so every gated register shifts.

Clock gates (``dsc_clock_gate``, the kit's latch-based ICG) sit on each lane
stage, the parent stage, each context entry, the frozen sequencer stages and
each stage of the setup units. The enable of a frozen stage's gate is low while
the stall is asserted. Every gate is open while its stage is in reset and while
``scan_en`` is high.

Each macro clock pin has a gate of its own in the macro's wrapper, because the
kit's macro views charge every clock edge as a full access. The gate is open in
a cycle that reads or writes the macro, and in the cycle after a read, whose
edge makes the read word unknown as it would at an ungated macro. The macro
therefore sees the same read word in every cycle as with a free-running clock,
and its gate is closed during a core reset, when no access is made. While the
stall is asserted, a bank or work-queue read that repeats keeps its gate open.

Memories
========

All five macros sit behind wrappers. Read data is valid in the cycle after a
read (enable high, write low) and is unknown after a cycle without a read. Each
wrapper gates the macro's clock (see the clock gates above), and the gate keeps
that rule exact.

.. list-table::
   :header-rows: 1
   :widths: 18 22 13 17 18 12

   * - Use
     - Macro
     - Words x bits
     - Size (µm)
     - Wrapper
     - Power for IR
   * - Ray buffer
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - ``dsc_sram_ray``
     - 3 mW
   * - PYR0, PYR1
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - ``dsc_sram_pyramid``
     - 3 mW each
   * - Work queue, leaf queue
     - ``fakeregfile_128x64``
     - 128 x 64
     - 8.36 x 33.6
     - ``dsc_sram_queue``
     - 1.5 mW each

The ray buffer has one port, shared by ray setup's write and base setup's read.
The queues have one write port and one read port each. A pyramid bank uses
words 0 to 84 only. The macros are abstract models, so their timing and the
power figures above are estimates.

Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide as it is high, at 54% starting
utilization, and its area is (standard-cell area + macro area) / 0.54. The
macros take 2 x 1,404.5 + 1,556.1 + 2 x 280.9 = 4,926.9 µm². The estimate
assumes about 7,000 scan flops at 0.36 µm² and 0.09 µm² for each other cell.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Estimate
     - LANES = 2
     - LANES = 4
   * - Cells after synthesis
     - 47,500
     - 60,000
   * - Standard-cell area
     - 6,165 µm²
     - 7,290 µm²
   * - Core area at 54%
     - 20,541 µm²
     - 22,624 µm²
   * - 2:1 outline
     - 202.7 x 101.3 µm
     - 212.7 x 106.4 µm
   * - Outline used until the first synthesis
     - 205 x 102 µm
     - 215 x 108 µm

The height must also hold a pyramid macro (84.0 µm) over the strip of about
18 µm under it, which 102 µm does. Scan insertion keeps the cell count, and hold
buffers on about 700 macro input pins, scan-shift hold buffers, the clock tree
and repair add about 15%, which gives about 55,000 placed cells at two lanes and
69,000 at four. LANES is the value whose placed count comes nearest 50,000.

The outline is set from the first synthesis with the formula above, recorded in
runs/, and frozen at RTL freeze.

.. list-table:: Outline from the first synthesis (run 02_placement, commit 2d2ca9f)
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - LANES
     - 2
   * - Cells after synthesis
     - 57,200
   * - Flip-flops
     - 13,507
   * - Standard-cell area, flops at their scan twins' area
     - 9,428.6 µm²
   * - Core (width x height)
     - 230.634 x 115.290 µm
   * - Die (width x height)
     - 232.794 x 117.450 µm
   * - Cells after the first placement
     - 59,549

The flop count is about twice the estimate because every ASAP7 flop has only an
inverted output, and base setup and the parent stage are larger than
estimated. The runs record gives the breakdown. The outline is frozen with the
RTL at commit 2d2ca9f, and the floorplan script takes it from its settings.

Placement
---------

The block is laid out from west to east in the order of its data flow.

1. West band. Ray setup at the ray pins in the north-west, descriptor intake
   below it and base setup in the middle. The ray buffer (``fakeram7_64x256``,
   MY, pins east) is on the south edge, set back from the west edge so that the
   whole west edge stays free for pins.
2. PYR0 (``fakeram_256x128``, MY, pins east), flush with the north edge.
3. Lane column, between the two pyramid macros, whose pins face it. Issue and
   fill intake sit at the top beside the macros' address and write pins, under
   the fill pins. The context table and the parent stage are on the column's
   west side. The lanes fill the rest, lowest beside the macros' read pins.
4. PYR1 (``fakeram_256x128``, R0, pins west), flush with the north edge.
5. East band. The sequencer, the work queue and the leaf queue
   (``fakeregfile_128x64``, R0, pins west, against the east edge at its north
   and south ends), and the output stage at the candidate pins between them.

The strip under the pyramid macros carries the broadcast and survivor wires
and holds the APB block and the synchronizers near the south pins. Base setup
writes the context table once per job across PYR0, and survivor entries cross
PYR1 on M5 to M7.

Every macro has its signal pins on its left edge, as 24 nm squares on M4. In R0
they face west and in MY east, and each macro is turned so that they face the
logic that uses them. A rotated macro would put the M4 pins on a horizontal
edge, where they could be reached only by vias into the macro's obstruction, so
macros are placed in R0 or MY only.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - Edge
     - Groups
     - Pins
     - Layers
   * - West
     - ray, descriptor
     - 420
     - M4, M6
   * - North
     - fill
     - 131
     - M5, M7
   * - East
     - candidate
     - 67
     - M4, M6
   * - South
     - APB, scan, clocks and resets, with ``clk_core`` at the middle
     - 103
     - M5, M7

Power grid
----------

Standard-cell rows have M1 rails with M2 over them. M5 and M6 straps cover the
whole core and the macros, where the M5 straps reach the macros' M4 supply
pins. An M8 and M9 mesh of 1.7 µm straps at a 5.4 µm pitch forms the block's
supply pins. M7 carries signals and via stacks only, and signals are routed on
M1 to M7. The stacks from M5 to M8 have at most eight rows of cuts, which keeps
their M6 landing under the 640 nm width rule and gives V7 its M7 enclosure. The
register files draw about six times the power density of the other macros, so
their M5 straps are at a 0.54 µm pitch.

The register files at the east edge lie farthest from the bumps, and M8 alone
would carry their current east from the last bump column. Over the east 81 µm
of the core, M6 therefore takes a share of it. Each M8 strap there has a
0.608 µm M6 strap below it, which encloses the M6 landings of its stacks, and
each M6 strap of the core pairs has a twin with its own vias, 0.384 µm further
from the other net. The band takes 15% of the core's M6 routing resource.

At four lanes the die is 16 µm wider but has the same four bump columns, and
the east bumps feed the whole east side. The band there spans 178.5 µm, over
the lane column, PYR1 and the east band. Its strap between the two nets'
landings is 0.544 µm wide, and the east 81 µm get M5 pairs of their own midway
between the core pairs, with stacks to M8. The band's west end lies midway
between two columns of M6 landings, because an end 65 nm from one left the
router with spacing markers.

Static IR drop must stay within 3% per rail at the slow corner, which is
18.9 mV on VDD and on VSS at 0.63 V. It is computed with the macro powers in the
memory table and the cell activity of ``+test=workload``, with feed points at
the supply bumps of the parent over the block. Until the chip's bump map is
known the bumps are taken on a 50 µm lattice for each rail, the VSS lattice
offset by half a pitch, which gives ten bumps a rail over the block. Each bump
feeds the nearest crossing of its net's M9 and M8 straps
(``scripts/bump_points.tcl`` writes them into the sign-off configuration).

Spare cells
-----------

The base layers of both blocks hold groups of spare cells, so that a later
change of the logic can be made in the metal layers alone. Every group holds
the same fifteen LVT cells in four rows, 1.62 µm wide and 1.08 µm high.

.. list-table::
   :header-rows: 1
   :widths: 20 28 34 18

   * - Kind
     - Instances
     - Master
     - Inputs tied
   * - NAND2
     - ``nand2_0``, ``nand2_1``
     - ``NAND2xp33_ASAP7_75t_L``
     - low
   * - NOR2
     - ``nor2_0``, ``nor2_1``
     - ``NOR2xp33_ASAP7_75t_L``
     - high
   * - Inverter
     - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_L``
     - low
   * - Buffer
     - ``buf_0``
     - ``BUFx2_ASAP7_75t_L``
     - low
   * - Hold delay cell
     - ``delay_0``
     - ``HB1xp67_ASAP7_75t_L``
     - low
   * - AOI22
     - ``aoi22_0``
     - ``AOI22xp33_ASAP7_75t_L``
     - low
   * - OAI22
     - ``oai22_0``
     - ``OAI22xp33_ASAP7_75t_L``
     - high
   * - XOR2
     - ``xor2_0``
     - ``XOR2xp5_ASAP7_75t_L``
     - low
   * - Scan flop
     - ``flop_0``, ``flop_1``
     - ``SDFHx1_ASAP7_75t_L``
     - D low
   * - Tie cells
     - ``tielo_0``, ``tiehi_0``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     -

An instance is named ``spare_gNN_`` and its name in the table, where NN is the
group's number, for example ``spare_g07_nand2_0``, and the group's tie cells
drive the nets ``spare_g07_low`` and ``spare_g07_high``. Every output but the tie cells'
is left open. Both flops of a group are clocked by ``clk_core``, except in the
groups around the APB block, where ``flop_0`` is clocked by ``clk_apb``. The
clock tree takes the flops in like any other register, and the scan stitch
connects their scan enable to the nearest flop's branch of the ``scan_en`` tree
and chains them with the other flops of their clock, so that the trees and
chains stay whole when a spare is put to use. Their scan nets are repaired for
hold like any other.

The groups are placed by a layout stage of their own after global placement,
ahead of the scan stitch (``flow/spares.tcl``). The core is cut into squares of
about 22 µm, and a group goes to the middle of the standard-cell area of each
square that has at least 20% of it. Six more groups cover the middle 80% of the
placed cells of ``u_apb``, the counters included, in three columns and two rows.
The grid leaves the pin keep-outs beside the macros, where the macro inputs' hold
buffers lie, farther from a group than the rest of the core, so wherever a point
of the rows is still more than 17.5 µm from a group, a further group is placed
next to it. No group lies in a macro halo, in a pin keep-out or within one site
of an M5 strap, whose rail vias would take the pin access of its cells.

Every spare cell is fixed (FIRM) and marked dont_touch, and the threshold
voltage swap passes them by, so they keep their masters, places and names to the
final layout. The flops are marked only once the clock tree is built, because the
tree builder stops on a flop that it may not touch.

.. list-table:: Spare groups (``make spare-distance-final`` on the release 1.4 layouts)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``dsc_culler``
     - ``dsc_culler_quad``
   * - Grid squares
     - 10 x 5 of 23.06 µm
     - 11 x 5 of 22.40 x 24.68 µm
   * - Groups on the grid, around the APB block, in gaps
     - 42, 6, 11
     - 47, 6, 14
   * - Spare cells, share of the final layout's cells
     - 885, 1.39%
     - 1,005, 1.27%
   * - Spare flops on ``clk_core``, on ``clk_apb``
     - 112, 6
     - 128, 6
   * - Largest distance from a logic cell to the nearest group
     - 16.50 µm
     - 17.24 µm

The distance is taken in a straight line from a cell's centre to the mean of its
group's cell centres, and must not exceed 18 µm. ``make spare-distance`` also
fails where a group lacks a cell of the table or holds another master there,
and where a spare cell is not fixed.

Timing
======

Timing is closed at the slow corner (SS, 0.63 V, 100 °C) with 5% OCV, and hold
also at the fast corner. The setup uncertainty is 27 ps and the hold
uncertainty 8 ps on both clocks, which leaves 882 ps of every ``clk_core``
cycle for clock-to-output, logic and setup.

Hold is met beyond its uncertainty at both corners on the extracted routed
layout. It is repaired to 6 ps after the clock tree, and an ECO stage on the
routed layout repairs the rest on extracted wires, to 12 ps as the layout tool
extracts them and with the constraints read on those wires. That covers the
largest difference seen against sign-off at the ends near the target, 5.8 ps at
macro inputs, with a margin for ends that meet it narrowly. The same stage repairs setup to 28 ps. The timing views
read hold at the ports no better than flat timing of the block does, so the
parent needs no margin of its own for the block.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 32 10 12 16 30

   * - Ports
     - Edge
     - Clock
     - External delay
     - Share inside the block
   * - ``ray_*``, ``desc_*``
     - west
     - ``clk_core``
     - 364 ps
     - 909 - 364 - 27 = 518 ps
   * - ``fill_*``
     - north
     - ``clk_core``
     - 500 ps
     - 909 - 500 - 27 = 382 ps
   * - ``cand_*``
     - east
     - ``clk_core``
     - 364 ps
     - 518 ps
   * - ``apb_*``, and ``scan_*`` in shift
     - south
     - ``clk_apb``
     - 5 ns
     - 10 - 5 - 0.027 = 4.973 ns

The external delays apply to inputs and outputs alike, with a minimum of 0 for
hold. They are referred to the clock at the neighbouring blocks' registers,
whose trees are balanced with this one. A port path is therefore charged only
with the offset of its port register from the mean clock arrival, and port
registers are kept within sign-off's band around it. In shift mode the
``clk_core`` chains are timed against the same 5 ns, because the clocks are
aligned.

The timing exceptions are these.

* In func mode the two clocks are asynchronous. Paths between them start at a
  register that is held while its request is up, or end at a synchronizer, and
  are bounded to 0.909 ns of data path delay, so the held data settles before
  the receiving side samples it.
* The paths from ``rst_core_n`` to ``ray_ready``, ``desc_ready``,
  ``fill_ready`` and ``cand_valid`` are bounded to one core period, from which
  the port's output delay is taken. This leaves 545 ps inside the block on the
  west and east edges and 409 ps on the north, so that the ports fall within
  the cycle in which the shared reset reaches the neighbouring blocks. The path
  from ``rst_apb_n`` to ``apb_pready`` is bounded to one APB period less its
  5 ns output delay, so that no APB transfer completes after the APB reset has
  been asserted.
* In func mode ``scan_in`` is held at 0 like ``scan_en``, because it reaches
  only scan multiplexers that select D, and ``scan_out`` is bounded to one core
  period.
* The reset ports are not timed to the reset synchronizers, whose release is
  resynchronized there.

Clock tree
----------

The ``clk_core`` tree is built from the middle of the south edge with SLVT or
LVT buffers and routed on M5 to M7. Its insertion delay is at most 350 ps,
to balance with the traversal and intersection blocks, and its skew at most
80 ps, at both corners and over every sink including the macro clock pins. The
design targets are 300 ps and 50 ps. The broadcast and stall trees must fit in
their cycle without help from skew. SLVT cells may be at most 32% of all
cells, and LVT is unrestricted. A data cell whose paths keep 50 ps of setup
slack at SS on the placement's estimates takes RVT (or LVT, from SLVT) before
hold repair, which pads paths with RVT buffers. Clock tree cells, clock gates
and cells that no timed path passes keep their threshold voltage.

Two project scripts report the insertion delay and skew at both corners
against these limits, and list every stall-to-enable path of every stage with
its slack.
