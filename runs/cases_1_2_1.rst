Cases of release 1.2.1
======================

Release 1.2 ran the top's coincident lists under one configuration
(SOFTENING 1.0), and no vector set SOFTENING's sign bit.
Release 1.2.1 adds two top cases, both in the ECO's patch, so the locked
cases stay as they are.
The RTL is not changed.

What the sign bit does
----------------------

SOFTENING holds ε² as a 20-bit float (bit 19 sign, bits 18:11 exponent,
bits 10:0 fraction).
The ring segment keeps bits 19:0 of a write and returns them as written,
and the configuration transfer carries all 20 bits to the compute domain.
The tile's softening register takes ``cfg_softening[18:0]`` only
(``softening_q`` in stage 6), so the cluster ignores the sign: a value with
bit 19 set gives the same results as the same value with it clear.
The model does the same (the softening's sign is dropped before the softened
sum).
The interface specification now says so beside the register table and the
tile's ``cfg_softening`` port.

New cases
---------

Both reuse the lists of ``top_coincident/short`` (50 source words, 34
results in 5 passes), with the generator's other cases unchanged, so each
differs from the first only in ``cfg.hex`` and the results.

=================================  ==========  ==========================================
case                               SOFTENING   runs
=================================  ==========  ==========================================
``top_coincident/short``           0x3f800     patched bench (release 1.2), coincident-top
``top_coincident_zero/short``      0x00000     extra bench of ``hambo_fpc_eco``,
                                               coincident-top
``top_softening_sign/short``       0xbf800     patched bench (twelfth run), coincident-top
=================================  ==========  ==========================================

The specification's limits allow a bench at most twelve runs, and the
patched top's bench already had eleven.
A first try with both cases in the bench failed the design check
(``fail bench/runs: 13 runs (at most 12)``).
The sign case took the twelfth run, because no other vector sets the sign
bit, and it is then judged at a release too.
The zero case runs as an extra bench, which counts for coverage and mutants
but not at a release; ``top/edge`` in the locked bench also has coincident
sources under zero softening.

The generator asserts that the sign case's results and flags equal those of
SOFTENING 1.0 and that the zero case's differ.
Under release 1.1's model, 0 of the zero case's 34 results differ from
release 1.2's and 12 of the sign case's do, as for SOFTENING 1.0.
A new model test, ``test_softening_sign_ignored``, compares 150
interactions 0 to 3 units apart on each axis under softenings of 1, 3 and
8.3 with and without the sign bit.
On a copy of the model that subtracts a negative softening in the softened
sum it fails (``FAILED test_model.py::test_softening_sign_ignored``), and the
patched model passes all 30 tests.

Runs
----

At commit e4cecb8 in the working build:

=====================================================  ============================
run                                                    result
=====================================================  ============================
``signoff run signoff/hambo_fpc_eco.toml --only        lock, design (14 of 14), bench
lock,design,bench``                                    (16 of 16) PASS
own check ``coincident-top`` on the routed top with    BENCH PASS and LATENCY PASS (5
eight ECO'd tiles, all three cases                     passes, each 40 cycles) in each
patched RTL with ``softening_q`` cleared when bit 19   sign case FAIL, the other two
is set (a negative softening read as zero)             PASS
=====================================================  ============================

The bad copy's first mismatch::

  BENCH FAIL cycle 5225: pass 0 result 4: ffee7fc3ec0000189e45b6c40005a784e127000d093ac05aa748,
    expected fff1a943ec00000a5945b6c400031484e12700040a3ac05aa748

The whole sign-off of release 1.2.1, with mutants and coverage on these runs,
is in the run record "Release 1.2.1".

Finding for the next RTL change
-------------------------------

A host that writes a negative SOFTENING reads it back with the sign set,
while the cluster uses the positive value, and nothing reports it.
This is harmless to a host that writes ε² as the specification asks, but
the read-back does not show what the cluster uses.
We list it for the next RTL change (design review, row S1): the ring segment
could keep bits 18:0 only, so that bit 19 reads as zero.
Release 1.2.1 leaves the RTL as it is.
