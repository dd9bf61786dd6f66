Run ring1: proof that no staging ring is written while full
===========================================================

The ring-full compare (default draw 14) was the last survivor without a test or proof. The mutant
keeps ring 2's ``write_full`` at 0, so it can change an output only if ring 2 is ever written while
it holds 56 beats. Run ring1 proves that this never happens for each of the nine rings, with
``make formal-ring-all`` (``tb/formal/ring_full/README.rst``) on commit d3317cf. The RTL and the draw
are unchanged.

What the proof covers
---------------------

The whole ``edec`` top is read with ``test_mode`` and ``scan_en`` at 0. The header decoder, the
engines, the flag queue, the handoff, the merge, frame control and the staging SRAMs are black boxes
with free outputs, and so are the credit counters and pointers of the other eight rings. Both clocks
are free enables of one step clock, so every order and coincidence of edges is covered, and both
resets may fall at any step and rise after 16 edges of each clock. One assumption stands: no ring is
freed while it is empty. That is the ring controller's own assertion, which held in every bench run,
and it is not proved.

Attempts that did not finish
----------------------------

A first invariant counted every place a beat can be (free credits, open burst, skid buffer, FIFO
entries, write register, ring, freed beats not yet credited) in one sum of at most 56. One induction
step did not finish in 10 minutes on Yices or z3, even with resets held off, and abc pdr left three
of the eight assertions open after 30 minutes. With resets held off and the clocks restricted to one
edge a step, the same step passed in 4 s (clk alone) and 14 s (``fab_clk`` alone), so the cost came
from steps in which both sides move a beat at once.

The fix was to count the ring's beats in eight bits where they cross (pushed into the FIFO, popped
from it, freed, credited) and to state one sum for each clock domain: the clk side holds the beats
popped less those freed, and the fabric side's credits, open burst and skid buffer plus the beats
pushed less those credited make exactly 56. Each sum then changes only with its own clock. Two more
induction counterexamples were closed on the way: ``s_axis_tready`` is the inverse of the skid
buffer's spare entry, and an open kept burst never runs in discard mode. After a fabric reset the
FIFO entries past the pointer that still crosses are lost, so the FIFO sum is exact only with no
reset under way and within 8 otherwise.

Engines
-------

On commit 5bf34ef the proof ran on Yices over the word-level model. It passed for rings 0 to 7 in
76 to 630 s, but ring 8 was still open after 37 minutes, and z3 on the same model of ring 2 was open
after 33 minutes. Both were stopped. Synthesizing the model to gates before the solver
(``smtbmc --syn``) changed that: z3 proved ring 2 in 63 s and ring 8 in 148 s alone. The proof now
runs on ``smtbmc --syn z3`` (commit d3317cf), which also keeps it off Yices, and the cover on
``smtbmc --syn yices``.
The landing checks of 5bf34ef (before the change) passed with the ring-2 proof inside, 7 steps,
17 min 21 s, of which 690 s were the formal step. Those of commit 8b0e6dc, on gates, took 9 min 22 s,
of which 209 s were the formal step.

Results
-------

Each ring is proved by k-induction of depth 1 and covered up to a write at 55 beats. Times are wall
clock with nine jobs side by side::

  ring2_prove  DONE (PASS, rc=0)  successful proof by k-induction.
  ring2_cover  reached cover statement ... step 90
  broken       failed assertion ring_full_check._witness_.check_2317 at ring_full_check.sv:369.5-369.24 step 91

====  ==========================  =========================
Ring  Proof, ``--syn z3`` (s)     Cover, ``--syn yices`` (s)
====  ==========================  =========================
0     119                         170
1     130                         162
2     202                         151
3     137                         163
4     245                         154
5     144                         165
6     129                         183
7     151                         153
8     206                         148
====  ==========================  =========================

``make formal-ring-demo`` runs the property alone on a copy of the credit counter that starts each
ring with 57 credits. abc bmc3 finds the overflow at step 91 in 31 s: a configuration packet, then
short bursts to ring 2 with no beat freed, until the 57th write meets a full ring.

=======================================  ==========================  =====================
Figure                                   before                      after
=======================================  ==========================  =====================
default draw survivors without a proof   1 (14)                      0
rings proved never written while full    0                           9 of 9
proof of one ring                        over 10 min, undecided      119 to 245 s, PASS
=======================================  ==========================  =====================

The sign-off's mutant counts do not change, since only a bench run can kill a mutant there. The
landing checks run the proof and the cover of ring 2 beside the mutant proofs.

What was not checked
--------------------

The cover runs on Yices, which the requirement does not trust with a 64-bit sum, so
``ring_full.tcl`` stops if the model holds any sum wider than 16 bits (the widest is 8 bits). The assumption that no empty ring is freed rests on the ring controller's assertion
in simulation, not on a proof over the header decoder and the engines. Test mode is outside the
proof, because both resets are pulsed together there. The cover was found by Yices and its trace was
not replayed in simulation.
