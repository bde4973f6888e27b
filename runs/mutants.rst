Surviving mutants
=================

The sign-off command's mutation run draws 30 mutants of the RTL, 20 of them in control logic, and
the testbench must catch 85% of all and 70% of the control mutants. In its default draw on release
1.0 three mutants survive: 13, 27 and 92. Every release's testbench catches 28 of 30 and 19 of 20,
with 99.7% of lines and 99.5% of branches (sign-off run 9, commit 55048fa, run record Sign-off).
This record gives what stands for the three survivors, and the probe of other draws that led to the
new tests of that run's testbench.

Survivors of the default draw
-----------------------------

``make mutant-proofs`` proves the following in the functional mode (scan_en low). Each proof is also
run on a broken copy, where it fails.

* Mutant 27 (carry of the corner-average product rounding) changes no result of that rounding.
* Mutant 13 (scan enable of the first corner-average clock gate inverted). From the power-on reset,
  out_valid and out_tag of the output datapath always match the original's, and out_data matches
  wherever out_valid is high. The result buffer offers with res_valid only words that it took with
  out_valid, so no result changes.
* Mutant 92 (fetch flag of the synthesized corner texel forced in the miss decision), in six lemmas.
  From equal states, the miss decision gives the same outputs with and without the mutant, provided
  every fetched texel was held in the last read slot or the one before and at most the synthesized
  texel is unfetched. From reset, the issue stage and slot record give that proviso. The quad former
  leaves at most one texel unfetched at every face size. From equal states the parked queue, the
  texel output and the output datapath each give the same outputs whatever word the synthesized
  texel carries. The result buffer proof of mutant 13 is the seventh piece.

For mutant 92 it is argued, not proved, that these lemmas join through the cache, so that the
mutant's only effect is on the word of the synthesized texel as it is carried from unit to unit,
also in the first edges after reset, where the miters start from equal states. A two-copy miter of
the whole cache would need an equality invariant for every queue and list register, and was not
finished. Both 13 and 92 can change res_data while res_valid is low, where the interface leaves
res_data undefined.

Other draws
-----------

Other draws of the mutation run (``--seed 2``, ``3`` and ``4``) give mutants that the default draw
does not. The probe was run on release 1.0 before and after the new tests with::

    signoff run signoff/cube_gather.toml --only design,bench,coverage,mutants --seed N -j 4

The seed 1 row is the default draw, run without ``--seed``. Coverage stays at 99.7% of lines and
99.5% of branches, and the twelve testbench runs take 3.6 to 4.8 s of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - Draw
     - Caught before (all, control)
     - Caught after (all, control)
     - Survivors after
   * - seed 1
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 13, 27, 92
   * - seed 2
     - 25 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 22, 24, 98
   * - seed 3
     - 24 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 12, 14, 106
   * - seed 4
     - 28 of 30, 17 of 20
     - 30 of 30, 19 of 20
     - 95

Seeds 2 and 3 missed the 85% bar before the tests. On the patched copy of release 1.1 the probe
after the tests gives the same counts and survivors at every seed, with 99.7% of lines and 99.5% of
branches. The earlier probe of the patched copy, which was not run again before the tests, had 25 of
30 and 18 of 20 at seed 2, 25 of 30 and 19 of 20 at seed 3, and 29 of 30 and 17 of 20 at seed 4.

Tests added
~~~~~~~~~~~

The testbench aims a test at each survivor of the other draws, or a proof or an argument where no
test can catch it. These tests were added for the mutants that no longer survive:

* fill_data_ready must be low while no fill address awaits its data and in the cycle after each
  fill (seed 2: ``address_transfer`` inverted in ``fill_data_ready``. Seed 3: ``awaiting_q != 0``
  stuck at 1).
* reg_ack must be low after an edge that sampled reg_req low (seed 2: ``request`` stuck at 1 in
  ``complete``).
* req_ready may rise no earlier than tex_clk edge 260 after a tex reset, and no cfg_clk edge up to
  the sixth after cfg_rst_n rises may raise reg_ack (seed 3: the tex_clk reset synchronizer's first
  stage never reset. Seed 4: the first stage of either reset synchronizer stuck at 1).
* The split run loads every descriptor entry at formats 0 to 2 (seed 2: ``entry_format[20]`` stuck
  at 1), every compare function at formats 0 to 2 off the corners (seed 3: ``!unordered`` inverted
  for GREATER, which no earlier case used), R32F corners whose first or second sum rounds up on its
  sticky bit alone (seed 3: ``far_normal[0]`` stuck at 0), and compares of both zeros against words
  with one bit set, from memory generation 128 (seed 4: ``texel[28]`` stuck at 0 in ``both_zero``).
* The replace run starts invalidations with requests waiting in the front end, and changes the
  memory at the acknowledge (seed 2: ``front_end_empty`` stuck at 1).
* The parked run holds the result port after 16 rounds of hits with gaps, and the unit must then
  hold as many requests as it takes from empty (seed 4: ``credit_q[6]`` stuck at 1 in
  ``credit_return``). It also fills the outstanding-fill list again with its last request in each
  parked entry.

Proved and argued
~~~~~~~~~~~~~~~~~

``make mutant-proofs`` also proves two facts behind the other draws' survivors, each proof again run
on a broken copy that fails. Mutant 14 of seed 3 (dir_z not flushed in its major-axis key) gives the
same face select registers, because Z wins every tie (``face_key``). Two fetched texels of one quad
in one block are in one bank at every face size and grid position (``same_bank``).

What is argued, not proved, for the rest:

* Mutant 106 of seed 3 (``bank[j] == bank[k]`` stuck at 1 in ``same_block``). With ``same_bank``,
  the pairs that change involve an unfetched texel, and only its lead changes. A lead reaches a fill
  only through a miss of a fetched texel, and an unfetched texel is parked present, so its wait is
  never read.
* Mutant 22 of seed 2 (merge gate 3 always open). Texel 3 is read in the first slot of a two-slot
  quad only when its bank is not read again in the second slot. The reference model's quads off
  every edge at face sizes 2 to 16384 (``front_end.record_from_quad``, all six faces) put only
  texel 2, texel 3 or both in the second slot. The extra loads therefore take the word that the bank
  still holds, or the word of an unfetched texel, which the mutant 92 lemmas show unused.
* Mutant 24 of seed 2 (``capture_valid & valid_q[e]`` stuck at 1 for texel 1 of entry 3). With no
  capture in progress, capture_id names either the fill being written or the last fill captured. In
  the first case the word is already in the fill write register, so the texel takes the same word
  one cycle early and only the completion of a miss moves. A texel waits on the last captured
  identifier again only when the list holds 16 fills, and then it is texel 3 of a request that
  misses four new blocks. A copy with the same change on texel 3 of entries 0, 1 and 2 fails the
  parked run.
* Mutant 98 of seed 2 (the slot pipe's last gate open). The last payload register equals the
  original's whenever the read or carry flag beside it is high, and the texel select, the merge
  gates, the miss decision, the parked queue and the fill list use it only then.
* Mutant 12 of seed 3 (the busy synchronizer's first stage stuck at 0). The cfg_clk side forwards
  an access while the tex_clk side is in reset or still carries out an access that cfg_rst_n cut.
  The held words freeze at the forward, the tex_clk side captures only when idle or in recovery,
  the acknowledge guard holds back a late acknowledge and the cut access is not acknowledged. Every
  access is therefore served as before, and reg_ack can only come earlier after such an access.
* Mutant 95 of seed 4 (``!captured_write`` stuck at 1 in ``load_read_data``). The read word is
  then loaded by writes too, but the cfg_clk side takes it only at the acknowledge of a read, and
  between a read's execution and that acknowledge the tex_clk side carries out no other access.

What went unchecked
-------------------

- The join of the mutant 92 lemmas through the cache is argued, not proved, and so are the
  survivors 106, 22, 24, 98, 12 and 95 of the other draws.
- The probe of the other draws is recorded for release 1.0 and the patched copy of release 1.1.
  The patched copies' coverage and mutants run only in ``make signoff``, not in CI.
