Runs
====

One row per run of the flow that decided something. Slack is setup in rate_a at ss
(1.60 V, 100 C) with 5% OCV and the specification's uncertainties, in ns. Area is the die.
Each run's record is the file named in its first column.

=============== ======== ============= ======== ======== ========= ========= ========= ==========
Run             Commit   Stage reached WNS      TNS      Hold WNS  Overflow  DRC       Area (mm2)
=============== ======== ============= ======== ======== ========= ========= ========= ==========
place-1.rst     f4bc01d  placement     -0.094   -0.094   +0.154    not run   not run   6.367
=============== ======== ============= ======== ======== ========= ========= ========= ==========
