Formal runs on release 1.3's RTL
================================

Release 1.3 changed the RTL for the coincident source (stage 8 of the tile)
and did not run the formal harnesses again.
We ran both sets on main at commit ``7a09089``, whose ``rtl/`` equals that
of release 1.3 (commit ``5ab5e5e``), with an empty ``build/formal``.

``make equal-old`` sets four structures of release 1.0 (commit ``c0cf6b3``)
beside their replacements, as the record "Formal comparison with release
1.0" describes:

==========================  ==========  =========  ===========
task                        expected    result     time (s)
==========================  ==========  =========  ===========
line_buffer prove           PASS        PASS       17
flag_line prove             PASS        PASS       19
broadcast prove             PASS        PASS       460
config prove                PASS        PASS       1
line_buffer fault           FAIL        FAIL       4
flag_line fault             FAIL        FAIL       13
broadcast fault             FAIL        FAIL       126
config fault                FAIL        FAIL       1
config short_reset          FAIL        FAIL       1
==========================  ==========  =========  ===========

``make mutant-proofs`` proves the three surviving top mutants equivalent,
as the record "Proofs for the surviving mutants of the top" describes:

==========================  ==========  =========  ===========
task                        expected    result     time (s)
==========================  ==========  =========  ===========
mutant_config short_reset   FAIL        FAIL       1207
mutant_config prove         PASS        PASS       40
mutant_target prove         PASS        PASS       7
tile_pair stage_gates       PASS        PASS       364
tile_pair target            PASS        PASS       358
tile_pair config            PASS        PASS       283
tile_pair fault             FAIL        FAIL       8
tile_pair reach             PASS        PASS       54
==========================  ==========  =========  ===========

Both ended ``9 passed, 0 failed`` and ``8 passed, 0 failed``.
The tile pair harness reads the tile's RTL with the stage 8 change, so the
three survivors stay proved on it.
The limits of these proofs are unchanged: the tile ports' join is argued,
not proved, and the scan mode of mutant 28 and the state before the first
reset are not covered.
