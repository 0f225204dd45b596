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
