======================
dsc_culler interface
======================

The culler takes rays and base-triangle descriptors from the traversal block on
its west edge and pyramid words from the L1 on its north edge, and sends
candidate beats to the intersection block on its east edge. Control and status
are on a 32-bit APB slave on the south edge. The arithmetic, the culling loop
and the bank rules behind these ports are given in ``specification.rst``.

Ports
=====

Ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 8 15 46

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Description
   * - ``clk_core``
     - 1
     - in
     - south
     -
     - Core clock, at the middle of the edge
   * - ``clk_apb``
     - 1
     - in
     - south
     -
     - APB clock
   * - ``rst_core_n``
     - 1
     - in
     - south
     - released on ``clk_core``
     - Core reset, active low, shared with the neighbouring blocks
   * - ``rst_apb_n``
     - 1
     - in
     - south
     - released on ``clk_apb``
     - APB reset, active low
   * - ``ray_valid``
     - 1
     - in
     - west
     - ``clk_core``
     - Ray offered
   * - ``ray_ready``
     - 1
     - out
     - west
     - ``clk_core``
     - Ray accepted when high with ``ray_valid``
   * - ``ray_data``
     - 256
     - in
     - west
     - ``clk_core``
     - Ray
   * - ``desc_valid``
     - 1
     - in
     - west
     - ``clk_core``
     - Descriptor beat offered
   * - ``desc_ready``
     - 1
     - out
     - west
     - ``clk_core``
     - Descriptor beat accepted
   * - ``desc_data``
     - 128
     - in
     - west
     - ``clk_core``
     - Descriptor beat
   * - ``desc_info``
     - 32
     - in
     - west
     - ``clk_core``
     - Sideband of the descriptor beat
   * - ``fill_valid``
     - 1
     - in
     - north
     - ``clk_core``
     - Pyramid word offered
   * - ``fill_ready``
     - 1
     - out
     - north
     - ``clk_core``
     - Pyramid word accepted
   * - ``fill_data``
     - 128
     - in
     - north
     - ``clk_core``
     - Pyramid word
   * - ``fill_last``
     - 1
     - in
     - north
     - ``clk_core``
     - Last word of a pyramid
   * - ``cand_valid``
     - 1
     - out
     - east
     - ``clk_core``
     - Candidate beat offered
   * - ``cand_ready``
     - 1
     - in
     - east
     - ``clk_core``
     - Candidate beat accepted
   * - ``cand_data``
     - 64
     - out
     - east
     - ``clk_core``
     - Candidate beat
   * - ``cand_end``
     - 1
     - out
     - east
     - ``clk_core``
     - Last beat of a job
   * - ``apb_paddr``
     - 12
     - in
     - south
     - ``clk_apb``
     - Byte address, bits [1:0] ignored
   * - ``apb_psel``
     - 1
     - in
     - south
     - ``clk_apb``
     - Select
   * - ``apb_penable``
     - 1
     - in
     - south
     - ``clk_apb``
     - Access phase
   * - ``apb_pwrite``
     - 1
     - in
     - south
     - ``clk_apb``
     - Write when high
   * - ``apb_pwdata``
     - 32
     - in
     - south
     - ``clk_apb``
     - Write data
   * - ``apb_prdata``
     - 32
     - out
     - south
     - ``clk_apb``
     - Read data
   * - ``apb_pready``
     - 1
     - out
     - south
     - ``clk_apb``
     - Transfer complete
   * - ``apb_pslverr``
     - 1
     - out
     - south
     - ``clk_apb``
     - Transfer failed, valid with ``apb_pready``
   * - ``scan_en``
     - 1
     - in
     - south
     - static
     - Scan shift enable, 0 in func
   * - ``scan_mode``
     - 1
     - in
     - south
     - static
     - Test mode, bypasses the reset synchronizers, 0 in func
   * - ``scan_in``
     - 8
     - in
     - south
     - bits [6:0] ``clk_core``, bit [7] ``clk_apb``
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - as ``scan_in``
     - Scan chain outputs, 0 in the RTL before the chains are stitched

Handshakes
==========

The ray, descriptor, fill and candidate ports are valid/ready streams on
``clk_core``. A transfer takes place on a rising edge at which valid and ready
are both high. Once a source raises valid it holds valid and its data until the
transfer, and valid never depends combinationally on ready. The block's ready
outputs may rise and fall in any cycle without a transfer, and a source must
not rely on a fixed number of cycles before ready.

The APB port is APB3 with ``apb_pready`` and ``apb_pslverr``. A transfer can
take wait states, and ``apb_pslverr`` is valid in the cycle in which
``apb_pready`` is high.

Field layouts
=============

Ray
---

.. list-table:: ``ray_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0], [63:32], [95:64]
     - Origin x, y, z (FP32)
   * - [127:96], [159:128], [191:160]
     - Direction x, y, z (FP32)
   * - [223:192]
     - t-max (FP32)
   * - [247:224]
     - Ray ID
   * - [255:248]
     - Reserved, ignored

Descriptor
----------

A descriptor is five beats that form a 640-bit record R, beat k carrying
``R[128k+127:128k]``. Vectors are three FP32 fields, x lowest.

.. list-table:: Descriptor record R
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [95:0]
     - Vertex 0
   * - [191:96]
     - Vertex 1
   * - [287:192]
     - Vertex 2
   * - [383:288]
     - Direction vector 0
   * - [479:384]
     - Direction vector 1
   * - [575:480]
     - Direction vector 2
   * - [607:576]
     - Displacement scale (FP32)
   * - [639:608]
     - Displacement bias (FP32)

.. list-table:: ``desc_info``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [0]
     - First-beat marker, 1 on beat 0 only. Read on every beat.
   * - [2:1]
     - Pyramid levels as L - 1 (L = 1 to 4). Read on beat 0 only.
   * - [3]
     - New-pyramid flag. Read on beat 0 only.
   * - [7:4]
     - Reserved, ignored
   * - [31:8]
     - Base triangle ID. Read on beat 0 only.

A beat with the marker set always starts a new descriptor. A partial
descriptor that it interrupts is dropped and counted once in ``ERR_FRAMING``.
A beat without the marker when a first beat is expected is dropped and counted
once. Dropped beats are still accepted, because ``desc_ready`` does not depend
on framing. A dropped descriptor takes no ray, so pairing counts complete
descriptors only.

Pyramid word
------------

.. list-table:: ``fill_data``
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [22c+10:22c]
     - Child c minimum displacement, 11-bit UNORM (c = 0 to 3)
   * - [22c+21:22c+11]
     - Child c maximum displacement, 11-bit UNORM
   * - [127:88]
     - Ignored

The words of a pyramid arrive in index order from word 0, and ``fill_last`` is
high on the last one. Child c of word p is tree node ``4p+1+c``, with the cell
mapping of the specification. The 86th and later words of a pyramid are
accepted, dropped and each counted in ``ERR_FILL``.

Candidate
---------

.. list-table:: ``cand_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - Ray ID
   * - [47:24]
     - Base triangle ID
   * - [53:48]
     - Leaf-level parent index
   * - [57:54]
     - Leaf mask, bit c set when child c survives
   * - [63:58]
     - 0

The leaf-level parent index is the parent's tree index minus
``(4^(L-1) - 1)/3``, its position within level L - 1. A job sends one beat for
every leaf-level parent with a non-empty mask, and ``cand_end`` marks its last
beat. The end beat's mask may be empty. It then carries the index of the parent
that ended the job if that parent is leaf-level, and 0 otherwise. Within a job
the beats come in any order with the end beat last, and the beats of different
jobs interleave freely. The set of non-empty beats of a job is exact and
bit-exact with the reference model.

Registers
=========

Registers are 32 bits wide. Unlisted bits read as 0 and are ignored on write.
The two revisions of the block differ only in ``ID`` and ``CONTROL[1]``.

.. list-table::
   :header-rows: 1
   :widths: 9 19 12 13 47

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x44534301 (revision 1), 0x44534302 (revision 2)
     - [7:0] revision
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x00040082 at LANES = 2
     - [3:0] LANES, [11:4] contexts (8), [19:12] ray slots (64)
   * - 0x008
     - ``STALL_THRESHOLD``
     - RW
     - 112
     - [6:0] leaf-queue stall threshold. All 32 written bits, as an unsigned
       number, are clamped to 1 to 127, and reads return the clamped value.
   * - 0x00C
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ACCEPT_ALL``, sampled per job at admission. [1]
       ``FREEZE_COUNTERS`` (revision 2), every counter holds while it is 1.
       In revision 1, [1] reads as 0 and is ignored on write.
   * - 0x010
     - ``STATUS``
     - RO
     - see notes
     - [0] core in reset, [1] configuration transfer busy
   * - 0x020
     - ``JOBS``
     - counter
     - 0
     - Jobs ended (end beat accepted)
   * - 0x024
     - ``RAYS``
     - counter
     - 0
     - Rays accepted
   * - 0x028
     - ``PARENTS``
     - counter
     - 0
     - Parents that reached the result stage, once each
   * - 0x02C
     - ``CANDIDATES``
     - counter
     - 0
     - Candidate beats accepted
   * - 0x030
     - ``JOBS_REJECTED``
     - counter
     - 0
     - Jobs rejected whole at base setup
   * - 0x034
     - ``JOBS_SPECIAL``
     - counter
     - 0
     - Jobs accepted whole for special values
   * - 0x038
     - ``ERR_PYRAMID``
     - counter
     - 0
     - Jobs accepted whole for a missing or short pyramid
   * - 0x03C
     - ``ERR_FRAMING``
     - counter
     - 0
     - Dropped descriptor beats and partial descriptors
   * - 0x040
     - ``ERR_FILL``
     - counter
     - 0
     - Fill words dropped beyond the 85th
   * - 0x044
     - ``STALL_CYCLES``
     - counter
     - 0
     - Cycles with the stall asserted

``PARAMS`` reads 0x00040084 at LANES = 4. ``STATUS[0]`` is the APB side's
synchronized view of the core reset and is 1 from shortly after
``rst_core_n`` falls until its synchronized release has been seen. ``STATUS[1]``
is 1 while a configuration write or the resend after a reset is in progress.

Counters are read-only, 32 bits wide, wrap, live on ``clk_core`` and clear on a
core reset. A counter read returns a snapshot taken by a request and
acknowledge handshake, and ``apb_pready`` stays low until the value has arrived.
In revision 2 no counter changes while ``FREEZE_COUNTERS`` is in force, and the
events of that time are never counted. The specification gives the freeze's
timing and its windows around each reset (``specification.rst``, Counter
freeze).
Reads of the other registers and of unmapped addresses complete without wait
states, and an unmapped address reads as 0.

The following accesses complete with ``apb_pslverr`` and have no effect:

* a write to a read-only register or to an unmapped address
* a counter read while the core is in reset (``STATUS[0]`` = 1)

A write to ``STALL_THRESHOLD`` or ``CONTROL`` updates the APB-side copy and then
transfers the whole configuration to the core. The write completes when the
core has acknowledged the transfer, so a new ``FREEZE_COUNTERS`` value is in
force by then.

Resets
======

Each reset must be asserted for at least four periods of each clock added
together, which is 44 ns at the rated periods. The specification gives the
derivation.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Ports
     - Registers
   * - ``rst_core_n`` alone
     - ``ray_ready``, ``desc_ready``, ``fill_ready`` and ``cand_valid`` fall
       with the assertion, without waiting for a clock edge, and stay low until
       one edge after the release has passed the two-flop synchronizer. No
       transfer takes place before the fourth rising edge of ``clk_core``
       after ``rst_core_n`` rises. The APB port keeps working.
     - Counters clear. ``STATUS[0]`` reads 1. ``STALL_THRESHOLD`` and
       ``CONTROL`` keep their APB-side values and are resent to the core
       after the release, and no root is admitted before they arrive. The
       counters count from the release until the resend arrives, even while
       ``CONTROL[1]`` reads 1.
   * - ``rst_apb_n`` alone
     - ``apb_pready`` is low from the assertion until the release has been
       synchronized. The stream ports keep working.
     - ``STALL_THRESHOLD`` and ``CONTROL`` return to 112 and 0 and are resent
       to the core after the release. Counters keep counting, and counters
       that were frozen stay frozen until the resend arrives.
   * - Both
     - As for each reset alone.
     - As for each reset alone, with one resend after the later release.
       The freeze ends with the core reset.

An access offered in the first cycle after a reset ends waits until the port
is out of reset, and then completes normally. After an APB reset, register
reads complete as soon as ``apb_pready`` is released, counter reads complete
when their snapshot arrives, and writes wait for the resend.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ray slot reused after its job ends
     - The slot is freed when the job's end beat is accepted and can take a
       new ray from the second cycle after. The ended job no longer reads it.
   * - Ray setup write and base setup read of the ray buffer in one cycle
     - The write goes first and the read waits a cycle. The order is free for
       the testbench, because it changes timing only.
   * - Pyramid read and fill write on one bank
     - They never meet. Fill writes only an EMPTY bank with no jobs counted
       on it.
   * - Fill offered while the other bank is LOADED and waiting for its
       flagged descriptor
     - Fill waits with ``fill_ready`` low until a bank is EMPTY with no jobs.
       The LOADED pyramid is kept for its descriptor.
   * - Flagged descriptor with no LOADED bank
     - Admission waits until fill completes the next pyramid. ``desc_ready``
       may stay high until the block's descriptor buffer is full.
   * - Descriptor without the flag before any pyramid is bound
     - The job is accept all and counted in ``ERR_PYRAMID``.
   * - Context reused after its job ends
     - The context is freed when the end beat is accepted and can be allocated
       again at the earliest in the next cycle. No read of the ended job
       remains, because its end beat is its last.
   * - Work-queue push and pop in one cycle
     - Both take place. An entry written in one cycle can be read from the
       next. The queue never fills.
   * - Leaf-queue push and pop in one cycle
     - Both take place, as for the work queue. The queue never overflows for
       any threshold from 1 to 127.
   * - APB write during the resend after a reset
     - The write waits with ``apb_pready`` low until the resend is
       acknowledged, then makes its own transfer.
   * - Counter read while the counter counts
     - The value is the snapshot at the ``clk_core`` edge at which the core
       side captures the request. Later events are not included.
   * - Counter read after a write that sets ``FREEZE_COUNTERS``
     - The snapshot is taken after the freeze is in force, and every read
       returns the same value until the freeze is cleared or the core is
       reset.
   * - Configuration write while a transfer is in progress
     - The write waits with ``apb_pready`` low until the transfer's
       handshake is idle, and then makes its own transfer. No write is lost,
       and the core keeps its earlier ``FREEZE_COUNTERS`` until the write's
       own transfer arrives.
   * - Configuration write while the core is in reset
     - The write completes at once into the APB-side copy without error. The
       value reaches the core with the resend after the core's synchronized
       release.
   * - Configuration write waiting for its acknowledge when ``rst_core_n``
       falls
     - The write completes into the APB-side copy once the APB side sees the
       core in reset, and the value reaches the core with the resend.
   * - Counter read waiting for its snapshot when ``rst_core_n`` falls
     - The read completes with either the snapshot value or ``apb_pslverr``.
       Both are correct.
   * - APB reset during a configuration transfer or counter read
     - The access is abandoned. The core ends up with the reset values after
       the resend.
