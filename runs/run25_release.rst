Run 25: the fresh-clone make signoff of releases 2.0 and 2.1, stopped
====================================================================

Run 25 was to be the uninterrupted ``make setup`` and ``make signoff`` that release 2.1 still
lacked: a fresh clone of commit dae1f56, beside the locked files, with an empty build folder
(``/var/cache/lzxd-rel9``), 8 threads on cores 0 to 7. It started at 07:54:55 on 2026-12-27.

Its release 2.0 stages ran as in run 21. Synthesis to global route took 26 minutes, and the
detailed route ended at 09:08 after 43 min 46 s, with a peak of 27.2 GB and no violation.
The hold ECO stage had been rerouting for 34 minutes when the run was stopped at 09:45, to
give the machine to run 26 (release 2.2), whose detailed route and ECO reroute need about
27 GB each and could not run beside it. With both runs in turn, neither would have ended
before the session's close.

Nothing of the run was judged. The databases that it reached were kept only for this
record. Their SHA-256 sums, for a later run to compare against:

.. code-block:: text

   6772dfa6d486cbbb60f261250dfe3e2eb44938dc77e9683231171bc6e3a58927  2_floorplan.odb  (31,453,044 bytes)
   9afa51caed2976acb64a648fed1f7690697b93a34779f52de48193c41dffb96f  5_place.odb      (36,588,866 bytes)
   6013a260b11e38d8c42818d8499497d33a8a996f488986cf36e48e1a2e7fd92d  6_cts.odb        (37,570,560 bytes)
   6357195147e20af3c463d9c1621e4fa486785a255be67288651c77704a9ec8a7  7_route.odb      (109,432,494 bytes)

Runs 19 and 21 recorded no sums, and their build folders are gone with the machine they ran
on, so these files could not be compared with theirs byte for byte.

Not done
--------

Release 2.1 still has no release run. Release 2.2 (run 26) supersedes releases 2.0 and 2.1
for the grade, and their ``make signoff`` stands at commit dae1f56.
