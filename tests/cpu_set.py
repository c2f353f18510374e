#!/usr/bin/env python3
"""Prints a CPU list for taskset: JOB_THREADS (default 4) of the CPUs that this
process may use, starting at an offset taken from the parent's process number,
so that simulations started side by side spread over the machine.
The simulator starts a thread for every CPU that it may use, so this list is
what holds it to its share of the cores."""
import os

cpus = sorted(os.sched_getaffinity(0))
count = min(int(os.environ.get('JOB_THREADS', '4')), len(cpus))
start = (os.getppid() * count) % len(cpus)
print(','.join(str(cpus[(start + i) % len(cpus)]) for i in range(count)))
