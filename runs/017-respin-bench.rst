017: respin bench, coverage and mutants on the current base
===========================================================

The respin patches of ``eco/`` were written on ``8ddb834``, before the base
bench followed the descriptor ready change (``dca1402``) and before case
``above_macros`` joined run ``review`` (``75872a3``). On ``28a077e`` all
three still applied, the two RTL patches exactly and the bench patch with
offsets of 2 to 54 lines. ``make respin-stages respin-patches`` wrote them
again from copies before and after each change, so they now apply without
an offset. The patched bench then passed all 12 runs, ``review`` and
``ahb`` included, which had failed in run 015 for the base's own reasons.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - runs passed
     - failing runs
   * - ``8ddb834`` with both changes (run 015)
     - respin at ``8ddb834``
     - 10 of 12
     - ``review``, ``ahb``
   * - ``28a077e`` with both changes
     - respin at ``b8986d9``
     - 12 of 12
     - none
   * - ``28a077e``
     - respin at ``b8986d9``
     - 9 of 12
     - ``respin`` (18 errors), ``ahb``, ``resets``

On the base RTL the run ``respin`` fails at the early free (``region 2
did not take the slot within 40 cycles of the last descriptor``), at the
early descriptor's flag, in the set-against-clear sweep from offset 8 on,
and at every later flag check. The descriptor that meets its first luma
block passes there, since the base has no flag. The last row, like the hand
mutants below, was built and run from the command lines that ``signoff``
leaves beside its logs, with the files of the copy swapped.

Bench changes
-------------

Two cases joined run ``respin``.

* ``order_with_luma``: a region's descriptor is first offered one cycle
  before its first luma block, then in the same cycle. Both are accepted in
  the cycle after the luma offer. With ``CONFIG[0]`` low, the early one must
  set ``EVENTS[1]`` and raise ``irq``, and the other must set neither. A copy
  whose ``held_unstarted`` lacks the same-cycle term fails it
  (``EVENTS 0x00000002, expected EVENTS[1] = 0``), and so do runs
  ``workload``, ``dep4x4``, ``review`` and ``ahb`` through the flag model.
* Set against clear: the case before held its descriptor for many cycles,
  so a clear that wins over a set in the same cycle was set again at once
  and could not be told apart. The new sweep releases a one-cycle
  ``held_unstarted`` at 12 offsets from the ``hclk`` edge that starts a
  transfer, with ``hclk`` locked to ``clk``. A ``STATUS`` read sweep finds
  the one offset that meets the serve cycle (offset 8), and from there a
  write of 1 to ``EVENTS[1]`` must leave the flag set.

::

   order race offset 7: STATUS read missed held_unstarted, EVENTS[1] 0 after the write of one
   order race offset 8: STATUS read    saw held_unstarted, EVENTS[1] 1 after the write of one
   order race offset 9: STATUS read missed held_unstarted, EVENTS[1] 1 after the write of one

On a copy whose clear wins:
``EVENTS[1] write of one with the set released 8 cycles after its hclk
edge: EVENTS[1] 0``.

Sign-off runs
-------------

Respin, at ``b8986d9``::

   make respin-coverage
   (signoff run signoff/cclm_sync_respin.toml --only lock,design,bench,coverage,mutants -j 2)

Base, the CI bench step at ``bf40ad5``, whose base files are those of
``28a077e``::

   signoff run signoff/cclm_sync.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 2

Both ended in ``SIGNOFF PARTIAL`` with lock not applicable (no shared lock
in a worktree) and every other check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - base
     - respin
   * - bench runs passed
     - all
     - 11 of 11
     - 12 of 12
   * - lines
     - 90%
     - 100% (1,198)
     - 100% (1,206)
   * - branches
     - 90%
     - 100% (525)
     - 100% (530)
   * - mutants, all modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 14 of 20
     - 16 of 20
     - 16 of 20

The draw comes from each expression's text, so the respin drew the same
mutants as the base and the same eight survive, each with its reason
(verification, Mutants). None of the 50 falls on logic that the patches
change. We therefore mutated that logic by hand, one change a copy, and ran
all 12 runs on each copy, with the bench of ``bf40ad5`` and for the last
two rows of the table also with that of ``b8986d9``:

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that fail
   * - flag set term stuck at 0
     - ``resets``, ``ahb``, ``respin``
   * - held ``EVENTS[1]`` write bit stuck at 0 in the clear
     - ``ahb``, ``respin``
   * - the same bit stuck at 1 (any ``EVENTS`` write clears)
     - ``respin``
   * - held ``EVENTS[1]`` write bit inverted
     - ``respin``
   * - flag without its core reset
     - ``ahb``, ``respin``
   * - flag left out of ``irq_core``
     - ``resets``, ``ahb``, ``respin``
   * - ``EVENTS[1]`` read stuck at 0
     - ``resets``, ``ahb``, ``respin``
   * - the clear wins over a set in the same cycle
     - ``respin`` (set-against-clear sweep only)
   * - ``held_unstarted`` without the same-cycle term
     - ``workload``, ``dep4x4``, ``backpressure +seed=2``, ``review``, ``ahb``, ``respin``
   * - ``reads_done`` left out of ``free_pending``
     - every run but ``latency`` and ``dep4x4`` (the streams stop)
   * - the free without the luma-complete term
     - ``review`` (ends without a verdict), ``protocol``
   * - the free one cycle late (``free_pending`` alone)
     - none

The late free survives. The slot is then freed two cycles after the
``reads_done`` event instead of one, and the interface states no cycle
count from that event to the free, so no check can fail on it. The early
free case still sees the waiting region take the slot while the held beats
stay at east.

Not run
-------

* Gate-level simulation of the patched copy, and every check of the
  respin configuration that needs the ECO's database.
* The Murphi models' respin variants (``make model``).
* The hand mutants are not part of ``signoff``, and their copies are not
  kept.
