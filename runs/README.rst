Runs
====

One row for each layout run that decided something. WNS and TNS are slow-corner setup figures
in ps, hold is the fast-corner hold WNS once a clock tree exists, overflow is global-route
overflow, DRC is the router's violation count, and area is the placer's design area (cells and
macros). A dash means the stage was not reached.

======================== ======== ========= ================= ======= ====== ===== ======== ===== =========== ============================
Run                      Level    Commit    Stage reached     WNS     TNS    Hold  Overflow DRC   Area (um2)  Record
======================== ======== ========= ================= ======= ====== ===== ======== ===== =========== ============================
depth 4                  sbm_bank bd34467   detailed place    +201.1  0      -     -        -     14,427      ``bank_queue_depth.rst``
depth 5                  sbm_bank 35047bf   detailed place    +202.2  0      -     -        -     14,931      ``bank_queue_depth.rst``
depth 6                  sbm_bank bd34467   detailed place    +172.1  0      -     -        -     15,450      ``bank_queue_depth.rst``
                                  + depth 6
top, first placement     sbm_top  60a5229   detailed place    +65.8   0      -     -        -     115,182     ``sbm_top_first_placement.rst``
top, trial global route  sbm_top  60a5229   global route      -69.0   -3,803 -     0        -     115,182     ``sbm_top_first_placement.rst``
======================== ======== ========= ================= ======= ====== ===== ======== ===== =========== ============================

The trial global route of the top was run by hand on the placed database, outside the flow,
to judge the placement before a clock tree exists.
