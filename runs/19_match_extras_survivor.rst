Survivor 21 of the ECO draw: extras that repeat the match
=========================================================

Cause
-----

The mutant draw of the ECO router (``signoff run signoff/router_eco.toml``)
caught 29 of 30 and 20 of 20. The survivor is in the match unit, which the
ECO does not touch, so release 1.3's RTL carries the same line::

  21,all,survived: rtl/router/zrtr_router_match.sv:383: '!contended_match[i][o]'
  stuck at 1, in the logic of u_alloc.u_match.extra

The line is the extras of an input when a covering permutation decides and
no serving one exists (step 2 of the match in the interface specification,
*Match*). As written, the extras of input i are its single outputs other
than its matched one. With the mutant they are all of its single outputs.

What the mutant changes
-----------------------

In step 2 the match of every input is ``contended_match``, so a bit that
the mutant adds to ``extra[i]`` is always a bit of ``match[i]`` in the same
cycle. Both are registered together, so with the same requests the
mutant's ``extra_q`` is the written ``extra_q`` plus, at most, the matched
output itself.

We looked for every reader of ``extra_q``. There are two.

* The request rule in the match unit uses ``match_q[i] | extra_q[i]`` when
  input i is matched, and nothing when it is not. The choice among the kept
  requests is made by ``match_q`` alone.
* The allocation core sends a picked head to
  ``matched_output | (extra_output & eligible_q)``. An extra bit that is
  also the matched output adds nothing to that.

No register, status field or port reads ``extra_q`` otherwise, and
``scan_out`` is tied to 0 in the RTL. By induction from the reset, the
requests, the match, every other register and every port are therefore the
same in every cycle, and only the ``extra_q`` flops of the match unit
differ. The mutant is equivalent at the
router's ports, and no test can catch it.

An example is the specification's worked example. The N input holds tags
for E, W and core, and W one tag for E. Both match units were simulated
alone, side by side, with these tags held eligible and safe from a reset.
Two cycles after the reset they show (bits are core, W, E, S, N)::

  cycle 2 match N 01000 W 00100 | extras N 10000/11000 W 00000/00000 | reach N 11000/11000

N is matched to W by completion, W to E, and N keeps core as an extra. The
mutant registers W as an extra of N too. In the next cycle N's request rule
sees W and core either way, the pick of N's W tag sends to W alone, and
the flit is on the ``tx`` pins of W two cycles after the pick in both
designs. The same pattern repeats in every cycle in which step 2 completes
N with W or with core.

Proof
-----

``make match-extras`` builds the miter of the match unit and of a copy with
the mutant's change, every flop starting at 0 and ``rst_n`` free, and
proves that ``match_q`` and ``match_q | extra_q`` never differ. It also
asks a bounded search for a cycle in which ``extra_q`` itself differs, so
that the proof is not comparing two equal units. The self-test gives every
other requester of a matched output that output as an extra, which must
fail.

.. list-table::
   :header-rows: 1

   * - run
     - ``extra_q`` bit for bit
     - ``match_q`` and ``match_q | extra_q``
     - wall time
   * - ``make match-extras`` (release 1.3 RTL)
     - differ, frame 2
     - proved equal
     - 155 s
   * - the same on the ECO's patched RTL
     - differ, frame 2
     - proved equal
     - 159 s
   * - ``make selftest-match-extras``
     - differ, frame 1
     - differs, frame 1 (fails, as it should)
     - 41 s

ABC's register correspondence took 103 s of the 107 s proof and left no
register for the induction step::

  Latch-corr (I= 21):   Latches =   145. Nodes =  16408. Time =   102.84 sec
  K-step (K= 1,I=  7):  Latches =     0. Nodes =      0. Time =     3.51 sec
  Networks are equivalent.  Time =   106.87 sec

The proof covers the match unit. The step from its terms to the router's
ports is the argument above, which was not checked by a tool.

What did not finish
-------------------

* A property-directed search on the same miter, as a SymbiYosys job with an
  assertion in place of the output, was stopped after 15 minutes without a
  result.
* The equivalence checker, given the whole router as written and a
  synthesized router with the mutant (``rst_n`` held low for four cycles,
  ``scan_en`` at 0), gave no answer after 793 s of its 900 s budget. It
  paired the two ``extra_q`` registers by name, found their next states
  apart at 23 of the 25 bits, left two bits undecided, and found no relation
  between the registers that would make the difference harmless (see the
  tools' notes).
* The sign-off's own analysis gives up after about a minute, so survivor 21
  stays a survivor of this draw. The draw was run again on the patched
  copies of this commit (``--only lock,design,bench,mutants -j 4``, 741 s
  for the mutants), with the same verdict for every mutant::

    PASS  mutants      2 of 2 items passed, 741 s
    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
