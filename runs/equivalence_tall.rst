Equivalence of the tall-outline derivative with release 1.3
===========================================================

The tall-outline derivative (``rmsc_tall``) must have release 1.3's function
at 1.0625 GHz, with REVISION reading 0x0110 instead of 0x0010. ``make
OUTLINE=tall tall-equiv`` proves a netlist of the derivative
(``TALL_EQUIV_NETLIST``, by default ``build/tall/flow/6_final.v``) equal to
release 1.3's final netlist of the grade (``build/flow/8_spare.v``). The
golden must match release 1.3's digest in ``runs/release_1_3_digests.sha256``
byte for byte, so the proof is against the released netlist and not against
some other build of the stage. The job is the one of base 2's proof (record
*Equivalence of base 2 with release 1.3*): reset mode with both resets low
for four cycles, both clocks listed, scan_en held at 0, the control rule off
and the eight SRAMs compared at their pins. It reads the LVT and RVT
libraries, because neither netlist holds an SLVT cell:

=====================  ======  ======  ====  =====
Netlist                LVT     RVT     SLVT  SRAMs
=====================  ======  ======  ====  =====
Release 1.3, 8_spare   8,587   14,820  0     8
Derivative, 6_final    8,831   14,304  0     8
=====================  ======  ======  ====  =====

The cut refuses a cell whose library the job does not read, so a later
layout with SLVT cells fails until ``TALL_EQUIV_VTS`` names SLVT too. The
target passes only on an equivalent verdict with exit 0 and on every claim of
the data check below, and it ends on a ``TALL EQUIV PASS`` or ``TALL EQUIV
FAIL`` line.

The cut
-------

Both netlists get base 2's cut from ``scripts/equiv_cut.py``. Each REVISION
tie pair becomes an input (``revision_tie_0`` to ``revision_tie_7``), and
the cut fails unless the ties give 0x10 on both sides, since BASE and METAL
are the same in both parts. The spares go after the cut has shown that they
are isolated (420 on 56 nets of their own on each side), the scan outputs
become wires, and the register clones are folded onto their source after
their D, CLK and SE drivers are shown to be the source's (170 clones of 24
registers in release 1.3, 162 of 17 in the derivative).

PART is different. It is a constant in the read multiplexer, so synthesis
folds it into the read logic, and no tie cell or net carries it. Read data
[15:8] enters byte stage 5 of the ring node at the settling edge, so PART's
four bits land in ``u_ring_node.byte_data[40]`` to ``[43]``:

=======  =====================  ===========  ==========  ==========================
PART     Read data bit          Release 1.3  Derivative  In the proof
=======  =====================  ===========  ==========  ==========================
bit 0    8, ``byte_data[40]``   0            1           D cut, data check
bit 1    9, ``byte_data[41]``   0            0           compared
bit 2    10, ``byte_data[42]``  0            0           compared
bit 3    11, ``byte_data[43]``  0            0           compared
=======  =====================  ===========  ==========  ==========================

Without a cut, the proof finds one point that differs, the data of
``byte_data[40]``, and no other (see *Log excerpts*, section *The
tall-outline derivative*). So we cut only that register. Its D pin becomes
the input ``cut_data_0`` on both sides, and the checker compares every other
point for any sequence of values that the register takes. PART bits 1 to 3
read 0 in both parts and stay compared.

The data check
--------------

The cut takes away the next state of ``byte_data[40]`` for every read and
every forwarded byte, not only for a REVISION read. ``scripts/equiv_data.py``
proves what it left out. The cut writes, for each netlist, the register's
lost next state and a REVISION read condition over the register states and
inputs. The read condition is where the next state of ``byte_data[32]``
(the register that METAL bit 0 is read into) depends on ``revision_tie_0``,
which is release 1.3's own read of REVISION. ABC then proves six claims
over every state of the 59 registers and inputs that the cones read (232
gates in release 1.3, 282 in the derivative):

=====================================================================  ======
Claim                                                                  Result
=====================================================================  ======
The read condition is the same in both netlists                        proved
``byte_data[40]`` loads the same in both outside a REVISION read       proved
At a REVISION read release 1.3 loads 0                                 proved
At a REVISION read the derivative loads 1                              proved
The read condition holds only at address 0x09 in ``byte_data[47:40]``  proved
The read condition can hold                                            proved
=====================================================================  ======

The check stops with exit 1 on a claim that fails, which the target reports
as not equivalent, and with exit 2 on a claim without an answer, a read
condition that is not at 0x09 or one that can never hold.

Results
-------

Both netlists were built from an empty build folder at commit ``262d811``,
one after the other, with ``make spare FLOW_THREADS=8`` (3 min 33 s) and
``make OUTLINE=tall final FLOW_THREADS=8`` (2 min 26 s). Release 1.3's
``8_spare.v`` matched its release digest. The proofs ran at commit
``ba4243a`` with 8 threads. Every job that gave a verdict compared 15,259 points (29
outputs, 424 SRAM pins and 14,806 register inputs, with 3,703 registers on
each side). Times are the checker's own wall time. The whole target took
about 35 s, most of it in the two cuts.

=============================================================  ==============================================  ======
Derivative netlist                                             Result                                          Time
=============================================================  ==============================================  ======
``6_final``, ``make OUTLINE=tall tall-equiv``                  equivalent, data check 6 of 6                   5 s
``6_final`` without the PART cut                               not equivalent at ``byte_data[40]`` alone       17 s
``3_4_pairs`` (after placement and the REVISION pairs)         equivalent, data check 6 of 6                   4 s
``4_1_cts`` (after the clock tree and its repair)              equivalent, data check 6 of 6                   5 s
``6_final`` with a budget of 1 s (``TALL_EQUIV_BUDGET_S=1``)   no answer, the target fails                     1 s
=============================================================  ==============================================  ======

``3_4_pairs`` and ``4_1_cts`` were written from their databases with the
final stage's cell filter, and ``5_2_route`` gave the same netlist as
``6_final`` byte for byte. The proof does not depend on net names, so it
runs unchanged on each of these layouts.

``make OUTLINE=tall tall-equiv-bugs`` passes the undamaged netlist first and
then damages one gate of the derivative at a time from
``tests/cases/equiv_tall_damage.txt``. The instances are synthesis names,
which the layout stages keep:

==============================  ========================================  ==============================================
Damage                          Where                                     Result
==============================  ========================================  ==============================================
``_23193_`` AO221 to OA221      D cone of ``byte_data[40]`` alone         data check: not equal outside a REVISION read,
                                                                          and not 1 at one
``_23198_`` AO221 to OA221      D cone of ``byte_data[41]`` alone         not equivalent at ``byte_data[41]``, 16 s
``_23097_`` OR4 to AND4         D cone of ``byte_data[32]`` alone         data check: read condition not the same
``_32654_`` NAND2 to NOR2       interpolator, 13 register inputs          not equivalent, first at ``wd_in[29]`` of the
                                                                          first chroma SRAM, 8 s
==============================  ========================================  ==============================================

All four were caught (0 of 4 missed). The first case shows why the data
check is needed: on that damaged netlist the checker alone found the two
netlists equivalent, since the damaged gate drives only the cut D pin. The
third case shows a side effect of the cut. The only way from
``byte_data[32]`` to a port runs through ``byte_data[40]``, so with the cut
the checker still finds its data different but no trace to a port, and it
gave no answer after 729 s. The target fails on no answer as well, but the
data check's first claim turns the case into a difference in about a second.

Base 2's proof shares its steps with this one. On base 2 and release 1.3 of
the 1.2 GHz grade, built at commit ``262d811`` (``make GRADE=1200 spare``,
``make GRADE=1200 BASE=2 final``), ``make GRADE=1200 BASE=2 base2-equiv``
printed the same lines and wrote the same job before and after the change,
apart from the time (equivalent, 15,259 compare points, 3 s and 4 s), and
``base2-equiv-bugs`` caught its one case. Base 2's final netlist of that
commit passes, so the split tie pins of the base 2 record no longer show.

What the proof leaves out
-------------------------

- Bit 8 of the read data is not compared by the checker. The data check
  proves it instead, as a function of the register states, with registers
  paired by name. The two results join because the registers that the cones
  read are compare points of the proof, so their states are equal in both
  netlists at every cycle. The data check holds for every register state, also
  for states that cannot be reached, so a later netlist that differs only in
  such states fails it.
- The value that REVISION reads is not proved here. The cut checks that the
  tie cells give 0x10 on both sides, the data check that PART bit 0 loads 0
  and 1, and the checker that bits 9 to 11 read as in release 1.3. The
  testbench reads 0x0110 on the derivative's RTL, and the placement of the
  pairs is left to ``make revision-pairs``.
- The fold of the register clones, the spares, the scan mode, glitches on
  clocks and resets and the SRAMs' insides are left out as in base 2's proof:
  clones are taken to equal their source, spares are only shown to be
  isolated, scan shift is left to ``make scan-shift``, glitches to the
  crossing check, and the SRAMs are compared at their pins.
- The damage cases name synthesis instances of the derivative. A new
  synthesis of its sources would need new cases.
