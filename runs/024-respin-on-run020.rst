024: the respin on run 020's database
=====================================

``make signoff`` of run 020 went on to ``signoff-respin`` after the base's
checks: the respin's netlist from the patched RTL, then ``make respin`` on
the base's ``6_final.odb`` (12 threads). A second attempt ran ``make
respin`` alone from the same checkout at ``2fa1d88``, whose retry also reads
the router's ``Pin ... does not have access point`` lines.

Spares
------

The respin script reconnected both changes without adding, moving or
resizing a cell::

   spare cells: 1260, free: 1260 (inv 180, ao22 180, xor2 180, aoi21 180, flop clk 176, nand2 180, nor2 180, flop hclk 4)
   change a:  0 gates and 0 flops from spares (0 of 30), 4 pin connections
   change b: 13 gates and 2 flops from spares (15 of 30), 34 pin connections

Change (b)'s ``hclk`` flop is ``spare_03_00_flop`` (8.3 um from its logic),
its ``clk`` flop ``spare_03_01_flop`` (17.7 um).

Routing
-------

The first attempt stopped at 70% of the router's first iteration, after
about 15 minutes, with 111 violations so far::

   [ERROR DRT-1231] Pin u_downsample/g_store\[24\].entry\[8\]$_DFF_P_/SE does not have access point

That pin's net (``net9562``, a scan-enable branch) is not one that the
respin touches. The retry took its wires off and called the router again in
the same session. That second call routed the whole block anew: 20,335
violations after its first iteration, by type nearly those of the base's
own first routing (20,478), then 2,503, 1,532, 153, 117 and 111, where it
stayed until the router's last iteration (64). Routing took 4,392 s in
all, and 111 violations were left (shorts 75, end-of-line keep-out 25, metal
spacing 5, cut spacing 6, on M2 to M7).

So the router had dropped every wire of the database when it stopped with
DRT-1231, and the in-session retry cannot work. The 111 violations that
never cleared are most likely those that the first call had marked. The
ECO stage (``flow/eco_timing.tcl``) retries the same way and has the same
fault. The retry must instead leave the session, and a new one must start
from the database written before routing, with the blocked nets' wires
taken off as well.

The respin check passed on the routed database (154,322 instances in
both, 0 added, removed, resized or moved, no unrouted net), and the flow's
final report and GDS were written.

XOR below V1
------------

``scripts/xor_below_v1.py`` on the base's and the respin's final GDS (2
threads, 2 minutes 22 seconds)::

   19/0     M1 drawing            1486354    1486406     6165
   xor: layer 19/0 M1 drawing differs in 6165 shapes
   XOR BELOW V1 FAIL

Every other layer under V1 is the same (20 layers compared). The whole
block was routed again, so every V1 moved, and on this design some V1 pads
still lie partly outside their pin's M1 although the router was told to
keep them inside and no net keeps a non-default rule; on the ``gcd``
example (run 022) none did. Which pins and vias give the 6,165 shapes was
not read.

Sign-off of the respin
----------------------

``signoff run signoff/cclm_sync_respin.toml`` was started on this database
and stopped after its first checks, when the session ended: lock,
placement, grid, size and structure passed. The rest did not run.
