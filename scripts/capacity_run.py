#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# capacity_run.py  Memory and time of one sign-off group run
# ----------------------------------------------------------------------------
"""Runs `signoff run CONFIG --only GROUP -j JOBS --out OUT` from a checkout
and writes one CSV line: checkout, group, jobs, wall seconds, peak resident
memory of the whole process tree (sampled each second), peak of the run's
memory cgroup (page cache included), exit code and the verdict line.

The run gets an OOM score of 1000, so that the kernel ends it first when
memory runs out; the end is then recorded as killed."""

import argparse
import os
import re
import subprocess
import sys
import time

import psutil


def cgroup_dir():
    # cgroup v1 memory controller of this process, where a child can be made
    for line in open('/proc/self/cgroup'):
        fields = line.strip().split(':', 2)
        if 'memory' in fields[1].split(','):
            return '/sys/fs/cgroup/memory' + fields[2]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--checkout', required=True)
    parser.add_argument('--config', default='signoff/guadiana_esu.toml')
    parser.add_argument('--group', required=True)
    parser.add_argument('--jobs', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--label', required=True)
    parser.add_argument('--csv', required=True)
    parser.add_argument('--timeout', type=float, default=6 * 3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log = open(args.out + '.log', 'w')

    group_cgroup = None
    parent = cgroup_dir()
    if parent and os.path.isdir(parent):
        group_cgroup = os.path.join(parent, 'capacity_%d' % os.getpid())
        os.mkdir(group_cgroup)

    def enter():
        with open('/proc/self/oom_score_adj', 'w') as handle:
            handle.write('1000')
        if group_cgroup:
            with open(os.path.join(group_cgroup, 'cgroup.procs'), 'w') as handle:
                handle.write(str(os.getpid()))

    command = ['signoff', 'run', args.config, '--only', args.group,
               '-j', str(args.jobs), '--out', args.out]
    start = time.time()
    process = subprocess.Popen(command, cwd=args.checkout, stdout=log, stderr=subprocess.STDOUT,
                               preexec_fn=enter)
    root = psutil.Process(process.pid)
    peak_rss = 0
    timed_out = False
    while process.poll() is None:
        total = 0
        try:
            members = [root] + root.children(recursive=True)
        except psutil.NoSuchProcess:
            members = []
        for member in members:
            try:
                total += member.memory_info().rss
            except psutil.Error:
                pass
        peak_rss = max(peak_rss, total)
        if time.time() - start > args.timeout:
            timed_out = True
            for member in members:
                try:
                    member.kill()
                except psutil.Error:
                    pass
        time.sleep(1.0)
    wall = time.time() - start
    code = process.returncode

    cgroup_peak = ''
    oom_kills = ''
    if group_cgroup:
        with open(os.path.join(group_cgroup, 'memory.max_usage_in_bytes')) as handle:
            cgroup_peak = '%.2f' % (int(handle.read()) / 2**30)
        with open(os.path.join(group_cgroup, 'memory.oom_control')) as handle:
            match = re.search(r'oom_kill (\d+)', handle.read())
            oom_kills = match.group(1) if match else ''
        try:
            os.rmdir(group_cgroup)
        except OSError:
            pass
    log.close()

    verdict = ''
    for line in open(args.out + '.log', errors='replace'):
        if line.startswith('SIGNOFF'):
            verdict = line.strip()
    if timed_out:
        verdict = 'timed out after %.0f s' % args.timeout
    elif code is not None and code < 0:
        verdict = 'killed by signal %d' % -code

    new_file = not os.path.exists(args.csv)
    with open(args.csv, 'a') as handle:
        if new_file:
            handle.write('label,group,jobs,wall_s,tree_rss_gib,cgroup_peak_gib,oom_kills,exit,verdict\n')
        handle.write('%s,%s,%d,%.0f,%.2f,%s,%s,%s,"%s"\n' % (
            args.label, args.group, args.jobs, wall, peak_rss / 2**30, cgroup_peak, oom_kills,
            code, verdict))
    print('%s %s -j%d: %.0f s, tree %.2f GiB, cgroup %s GiB, exit %s, %s' % (
        args.label, args.group, args.jobs, wall, peak_rss / 2**30, cgroup_peak, code, verdict))
    return 0


if __name__ == '__main__':
    sys.exit(main())
