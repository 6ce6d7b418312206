CI run times
============

``make ci`` (``.ci/run``) on clean clones, as recorded with each landing up to ``route-5d``. The function checks run at a lower priority beside the flow through detailed placement. Before commit 363c466 they ran at the normal priority.

The two CI runs of ``route-2``'s commits (c04702f and 2fc6103) took 21 and 29 minutes at a lower priority beside detailed routing and sign-off runs, the run on a clean clone of commit 6ab96a0 (``route-3``) passed in 1,298 s, also at a lower priority beside detailed routing, and the run on a clean clone of commit 7069761 (``route-4``, with the snapshot's assertion checks added) passed in 1,666 s at a lower priority beside the clock tree and global route stages, and the run on a clean clone of commit 689d6df passed in 1,307 s at a lower priority, alone on the machine after its first minutes; the CI run of commit 5861ba8 passed in 1,112 s; the runs on clean clones of commits de13542 and f741a75 (``eco-6``'s ECO stage) passed in 1,197 and 1,204 s at a lower priority beside the ECO's sessions and detailed route, and the run on a clean clone of commit 316f2bd passed in 1,016 s alone on the machine; the run on a clean clone of commit 8fcb31d (``eco-7``'s ECO stage) passed in 1,093 s beside the hand-off views' build. The run on a clean clone of commit 3a6f8ca (the ECO's antenna round in ``make eco``) passed in 1,338 s at a lower priority beside ``eco-8``'s sign-off. The run on a clean clone of commit 5bba640 (the ECO's closing round) passed in 1,333 s at a lower priority beside the closing round's trials and ``eco-9``'s sign-off. The run on a clean clone of commit 3f466a1 (``eco-10``, the second closing round) passed in 1,175 s at a lower priority beside the hand-off views' build and a closing round's trial. The run on a clean clone of commit da114f1 (``eco-11``'s record, the ECO stage in parts) passed in 1,215 s at a lower priority beside the ECO's first try and the hand-off views' build. The run on a clean clone of commit 64553ea (the ECO's setup repair without buffer removal, its detailed route at fourteen threads) passed in 1,209 s at a lower priority beside the ECO's first antenna round. With the two extra testbenches the function checks' Verilator builds slowed the global placement beside them: alone on the machine, the run on a clean clone of commit 02f22a6 passed in 1,264 s (global placement 728 s). With the function checks at a lower priority the run on a clean clone of commit 363c466 passed in 1,087 s, and with the early run beside detailed placement the run on a clean clone of commit bc40dce passed in 895 s (global placement 533 s), both alone on the machine. The run on a clean clone of commit e26f432, which adds the two own testbenches and their damaged cases to the function checks, passed in 1,191 s beside ``route-5d``'s sign-off run, and the run on a clean clone of commit 84a1c42 passed in 1,084 s alone on the machine (global placement 657 s). The global placement, at its pinned six threads, took 533 to 728 s in these runs and sets most of the time.

With ``route-6``: the runs on clean clones of commits 5483de7 and bd34ec7 passed in 1,243 s and 1,152 s beside its clock tree and global route stages (global placement 8 min 29 s in the first). The run on a clean clone of commit 200cad3, which adds the bench's wait-state check, failed in ``test-read-reset-bench``. The check also fails that target's damaged RTL, which answers one fabric cycle early, and its five errors filled the summary lines in which the target looked for its own error. Commit 2d3980a makes the target read the run's own log, and the run on a clean clone of commit 27f5957 passed in 1,166 s beside the ECO's detailed route, whose single-threaded tails left most of the machine free. The run on a clean clone of commit 6a36291, the floorplan with the wider column gap, passed in 1,171 s beside ``route-7``'s placement.

With ``route-7``: the run on a clean clone of commit 024d30c, which adds the histogram reads during a pass and ``make test-clear-read``, passed in 1,142 s beside the grt stage and the start of the base detailed route. The run on a clean clone of commit 7768e36, ``route-7``'s record, passed in 929 s alone on the machine.

With ``eco-12``: the run on a clean clone of commit f85dceb (the bank clock gate mend on the ECO scripts of ca2eea7, a commit later rebased as ddbe512) passed in 1,082 s at a lower priority beside ``eco-12``'s third closing round and ``route-8``'s ECO repair, and the run on a clean clone of commit 56f3bf6, ``eco-12``'s record, passed in 997 s beside ``route-8``'s ECO edits.

With ``route-9``: the run on a clean clone of commit fcc68ef (the ECO's chain ends and gate feeds) passed in 880 s beside the base flow's clock tree and global route, the run on a clean clone of commit 68ebb66 (``route-9``'s record) passed in 1,040 s beside the sign-off of the fourth closing round's layout, and the run on a clean clone of commit 23dd095 passed in 915 s beside that sign-off.
