# ----------------------------------------------------------------------------
# test_heavy.py  Order in which scripts/heavy.sh hands out its slots
# ----------------------------------------------------------------------------
import os
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEAVY = os.path.join(ROOT, 'scripts', 'heavy.sh')


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    return True


def waiting(queue):
    """Tickets of live heavy.sh processes in the queue (not this test's)."""
    if not queue.exists():
        return 0
    pids = [int(ticket.name.split('.')[-1]) for ticket in queue.iterdir()
            if not ticket.name.startswith('.')]
    return sum(1 for pid in pids if pid != os.getpid() and alive(pid))


def started(order):
    return len(order.read_text().split()) if order.exists() else 0


def heavy_env(tmp_path, **settings):
    """heavy.sh's settings for a test: locks in tmp_path, no memory wait,
    a short poll."""
    return dict(os.environ, HEAVY_LOCKS=str(tmp_path / 'locks'), HEAVY_FREE_GB='0',
                HEAVY_POLL='0.05', **settings)


def run_queue(tmp_path, names, slots, hold=0.6):
    """Starts one heavy.sh a name, one after another, each holding its slot
    for `hold` seconds, and returns the names in the order they started."""
    order = tmp_path / 'order'
    env = heavy_env(tmp_path, HEAVY_SLOTS=str(slots))
    queue = tmp_path / 'locks' / 'queue'
    procs = []
    try:
        for count, name in enumerate(names, 1):
            procs.append(subprocess.Popen(
                ['bash', HEAVY, 'bash', '-c', f'echo {name} >> {order}; sleep {hold}'], env=env))
            # The next one starts once this one has its ticket or its slot, so
            # that a slow start on a loaded machine cannot change the order
            deadline = time.time() + 20
            while waiting(queue) + started(order) < count:
                assert time.time() < deadline, f'{name} took no ticket in 20 s'
                time.sleep(0.01)
        for proc in procs:
            assert proc.wait(timeout=60) == 0
    finally:
        # A queue that stalls leaves its waiters behind; end them
        for proc in procs:
            if proc.poll() is None:
                proc.kill()
    return order.read_text().split()


def test_one_slot_first_come_first_served(tmp_path):
    assert run_queue(tmp_path, list('ABCDE'), slots=1) == list('ABCDE')


def test_two_slots_first_come_first_served(tmp_path):
    assert run_queue(tmp_path, list('ABCDEF'), slots=2) == list('ABCDEF')


def assert_stale_ticket_skipped(tmp_path, pid, start):
    """A ticket left in the queue for `pid` with start time `start` must
    neither hold up two later stages nor stay behind."""
    queue = tmp_path / 'locks' / 'queue'
    queue.mkdir(parents=True)
    stale = queue / f'0000000000000000001.{pid}'
    stale.write_text(start)
    assert run_queue(tmp_path, list('AB'), slots=1) == list('AB')
    assert not stale.exists()
    assert list(queue.iterdir()) == []


def test_ticket_of_a_dead_process_is_skipped(tmp_path):
    # Process id 2**22 + 1 lies above Linux's largest, so it never lives
    assert_stale_ticket_skipped(tmp_path, 2 ** 22 + 1, '')


def test_ticket_of_a_reused_process_id_is_skipped(tmp_path):
    # A ticket that names a live process (this test's own) with another start
    # time is of a process that has gone, whose id was given out again
    assert_stale_ticket_skipped(tmp_path, os.getpid(), '1\n')


def test_exit_status_passes_through(tmp_path):
    assert subprocess.run(['bash', HEAVY, 'bash', '-c', 'exit 3'],
                          env=heavy_env(tmp_path)).returncode == 3
