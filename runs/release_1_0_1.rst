Release 1.0.1
=============

Release 1.0.1 holds the layouts of release 1.0 and mends its build.
The run lock of ``make signoff`` and ``make release`` lay in a folder that
had been made by hand on the machine that built release 1.0, so a new
machine stopped at the first sign-off with ``flock: cannot open lock file``.
The lock now defaults to ``/tmp/hambo_fpc_signoff.lock``, may be set on the
command line, and both rules make its folder first (commit 8b6db49).
The README now opens with the design, keeps the routed top as its one
picture, and splits the top's power (commit 93c3162).

We cloned the repository at commit 93c3162 into a new folder with the
locked limits beside it and an empty build folder, on a machine where
neither ``/tmp/hambo_r101_new`` nor ``/tmp/hambo_fpc_signoff.lock`` existed.
``make signoff`` ran with the lock set on the command line to a file in a
folder that did not exist yet, and ``make release`` with the default lock.

::

  make signoff SIGNOFF_LOCK=/tmp/hambo_r101_new/lock/signoff.lock
  mkdir -p /tmp/hambo_r101_new/lock/
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 8 passed, 0 failed
  make release
  mkdir -p /tmp/
  SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS hambo_fpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  top model: 1084 port figures compared within 5.0 ps
  check views PASS
  check-views-selftest PASS

Both final DEF files equal those of release 1.0 (tile route 6 and top route
7) byte for byte, so every figure of release 1.0 holds, and ``record``
found each within 2% of ``runs/signoff.csv``.
``lock`` ran and passed here, since the locked limits and testbench lay
beside the clone.

Hand-off
--------

``build/handoff/MANIFEST.tsv`` lists the same 25 files as release 1.0.
The LEF and Liberty views have the SHA-256 sums of release 1.0 (for example
``force_tile.lef`` 11e1828484788d2f, ``hambo_fpc_slow.lib``
b8da391c07798b4e); the GDS files differ in their time stamps.
The manifest marks the work tree ``modified``: the run's two log files,
``signoff.log`` and ``release.log``, were written into the clone's root,
where ``git status`` showed them as the only untracked files, and no
tracked file was changed.

Power of the top
----------------

The power check's instance table splits the top's 153.6 mW as follows.
The check adds the specification's 4 mW for each SRAM on top of the SRAM's
own model, so the SRAMs are counted twice.

==============================================  ==========
part                                            power, TT
==============================================  ==========
the top's own cells                             22.63 mW
the six SRAMs, by their model on the workload   16.96 mW
the specification's 4 mW for each of six SRAMs  24.00 mW
eight tile copies at 11.25 mW                   90.02 mW
==============================================  ==========

Time
----

``make signoff`` took 2,450 s (41 min) and ``make release`` 2,244 s (37 min),
on 15 cores with the flow at four threads and sign-off at eight, while
other runs shared the machine.

Not run
-------

The limits of release 1.0 stand: the DRC deck samples windows, the kit has
no LVS deck with device extraction and no antenna rules, and the SRAM has a
typical view only.
