.. ===========================================================================
.. eco_correlation.rst : repair stage timing against the sign-off timing
.. ===========================================================================

Repair stage correlation on the run 7 database
==============================================

Finding
-------

On run 7 the repair after routing judged the binding read path at +3.0 ps, and the sign-off run of the same
database gave -13.4 ps. The path (``u_binding.u_bank1.u_macro/rd_out[35]`` to ``u_binding.res_group[3]``) was
reported pin by pin from both. Libraries, derates, the memory clock-to-output (256.6 ps) and the clock arrivals
at both ends (317.9 ps and 1,239.2 ps) are equal in both reports. The difference lies in two gates of the tag
compare, as the following table shows (SS_aged, ps).

=========================  ===================  ====================  ==========
Output pin                 Repair stage delay   Sign-off delay        Difference
=========================  ===================  ====================  ==========
``_39940_/Y`` (OAI22)      41.3                 41.5                  0.2
``_39941_/Y`` (AO221)      50.0                 50.2                  0.2
``_39944_/Y`` (OR5x2)      81.0                 83.5                  2.5
``_39955_/Y`` (OR5x1)      55.1                 66.3                  11.2
``_40003_/Y`` (OR5x2)      68.0                 67.9                  -0.1
data arrival               1,190.5              1,207.0               16.5
=========================  ===================  ====================  ==========

The 11.2 ps at ``_39955_`` is the wire from ``_39944_/Y`` to ``_39955_/A``, 9.6 ps on the extracted net, which the
repair stage timed as a bare capacitance. The stage was run again on the run 7 routed database with a probe after
each step. The extracted parasitics gave 9.6 ps on that wire until the second pass of ``repair_timing``, which
logged ``RSZ-0043 Swapped pins on 2 instances`` (``_39940_`` and ``_39944_``) although it was given the threshold
swap sequence alone. Reading the parasitics back then gave 40 warnings of the form::

    [WARNING STA-1651] eco_before.spef line 737325, _39944_ not connected to net _13413_.

So the swapped nets lost their wires in the stage's view. The pin swaps were also never written to the routed
database, since the stage applies master changes only, and the final database kept the original pins.

Fix
---

``repair_timing`` in the repair stage now skips pin swaps, gate cloning, buffering, buffer removal, sizing down
and its last pass, and the stage compares every instance's connections with those it read and stops with an
error if any changed.

Result
------

The fixed stage ran on the run 7 routed database (4 threads), followed by the final stage. Its own view and the
final extraction now agree to 0.1 ps, as the following table shows.

===================  =========================  ========================  ==========================
Figure               Repair stage, own view     Final stage, extracted    ``signoff run --only slack``
===================  =========================  ========================  ==========================
setup WNS, SS_aged   -13.4 ps (was +3.0 ps)     -13.4 ps                  -13.44 ps, 14 endpoints
hold WNS, FF         -2.4 ps                    -2.4 ps                   -0.28 ps, 1 endpoint
cells swapped        248                        248
===================  =========================  ========================  ==========================

Setup now agrees with the sign-off run to 0.1 ps. Hold at FF reads 2.1 ps worse in the flow, which loads both
corners in one session, than in the sign-off run, which loads one corner at a time. That error lies on the safe
side and is left as it is. Total negative slack was not reconciled: over the same 14 endpoints the flow's
``total_negative_slack`` gives -25.9 ps and the sign-off run -45.7 ps.

The binding path itself is not closed by the repair stage. It is split in the RTL after this finding (binding
lookup one cycle longer), so the repair stage no longer has to carry it.

Port budget reference register (trial 2 of run 14's record)
============================================================

Finding
-------

In trial 2 of the run 14 record (flow a16701c) the worst setup path, ``in_data[50]`` to
``u_parser.current[50]``, read +5.1 ps in the flow's final report and +0.9 ps in the sign-off run of the same
database. Reported pin by pin, the data path (six cells, 37.0 to 45.7 ps each), the capture clock (283.0 ps),
the uncertainty (28 ps) and the setup time (23.5 ps) agree to 0.1 ps. The whole difference lies in the launch
clock of the input delay: 326.6 ps in the flow and 330.8 ps in sign-off, at the budget's reference register.

The port budgets are set against the register whose clock arrival is nearest the mean (``at_mean_arrival`` in the
sign-off's SDC helper, with ``-reference_pin``). The sign-off times each corner in a session of its own, so at
SS_aged it takes the register nearest the SS_aged mean. The flow loads the slow and the fast corner in one
session, and there the helper takes the register whose larger offset over both corners is smallest, which is a
different register. An analysis session on trial 2's final database with the flow's own parasitics showed the
following (arrival midway between early and late, ps).

===========================================  ==========================  ===========  ===========
Pick                                         Register                    SS_aged      FF
===========================================  ==========================  ===========  ===========
mean of all registers                        (none)                      304.89       176.07
nearest the mean at SS_aged alone            ``u_egress.header[208]``     304.89       172.22
nearest the mean at FF alone                 ``u_fifo.entry_data[2253]``  310.28       176.07
nearest both means (the flow's session)      ``u_egress.decision_store[1][8]``  303.85  177.59
===========================================  ==========================  ===========  ===========

The first two picks are the ones in the sign-off's SS_aged and FF constraints of trial 2. The flow's pick is
1.0 ps earlier at SS_aged midway, and 4.2 ps earlier on the late arrival that the input delay starts from, so
every input port path at SS_aged read 4.2 ps better in the flow than in sign-off. In run 8 the same mechanism
fell on the safe side (-4.7 ps in the flow against -0.002 ps in sign-off, run 8 record), which is why it was
not seen as a fault then.

OpenSTA keeps one reference pin for a port and clock edge: a ``-min`` budget against the fast corner's register
replaced the ``-max`` budget's register too (tried in the same analysis session: the path then read -5.3 ps,
with a launch clock of 337.0 ps). So the flow cannot take the slow corner's register for setup and the fast
corner's for hold on the same port.

Proposed fix and its test (not in the flow yet)
-----------------------------------------------

The flow should take the slow corner's register for the port budgets: a procedure of the flow ranks the
registers at SS_aged alone as the helper does, and the functional constraints use it when the flow defines it,
and ``at_mean_arrival`` otherwise (in the sign-off, the hand-off read-back and every other session). This was
tried in an analysis session on trial 2's final database with a changed copy of the flow's common procedures and
the functional constraints; it is not committed, because run 15 was already running with the flow as it stands,
and a change of the constraints rebuilds every stage. There the flow's worst input path read +0.88 ps, launch clock 330.8 ps,
equal to the sign-off's +0.9 ps. At FF the slow corner's register is 3.9 ps earlier (midway) than the fast
corner's, which sign-off uses there: the flow's worst FF hold on the core clock's input ports went from 15.8 to
9.6 ps (``in_data[101]``), on the safe side, and on its output ports from 37.5 to 43.8 ps (``out_empty[3]``),
the unsafe side but far from zero; sign-off reports neither among its ten worst FF hold paths.

Until the change is in the flow, the flow's setup figure on input port paths at SS_aged can be up to some
picoseconds better than the sign-off's, and only the sign-off's figure counts.
