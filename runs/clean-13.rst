Revision 1.3 from an empty build folder
=======================================

Run clean-13 is one ``make signoff`` of commit 0559bd5 (release 1.3's sources of 4e359f8 with
its recorded figures and documents) in a fresh clone with an empty build folder, on the 15-core,
47 GB machine, at 8 flow threads, 6 ECO threads and 12 sign-off jobs. It repeats run clean-12
without its three attempts on one build folder. It started at 16:05 UTC, beside CI on a fresh
clone of the same commit (its flow stage niced behind it), and had not finished when this record
was committed.
