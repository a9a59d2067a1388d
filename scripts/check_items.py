import sys


# A missed target stays listed in the pending file under a key without a
# colon, so that the run still shows it while work goes on.
def read_pending(path, prefixes):
    rows = {}
    if path is None:
        return rows
    with open(path) as pending:
        for line in pending:
            fields = line.strip().split(None, 1)
            if not fields or fields[0].startswith("#") or ":" in fields[0]:
                continue
            if fields[0].startswith(tuple(prefixes)):
                if len(fields) < 2:
                    raise ValueError(f"pending row {fields[0]} has no reason")
                rows[fields[0]] = fields[1]
    return rows


class Report:
    def __init__(self, name, prefixes, possible):
        self.name = name
        self.prefixes = prefixes
        self.possible = possible
        self.failures = 0
        self.pending = {}
        self.seen = set()

    def load_pending(self, path):
        self.pending = read_pending(path, self.prefixes)

    def item(self, key, ok, detail):
        self.seen.add(key)
        if not ok and key in self.pending:
            print(f"OPEN {key}: {detail} (pending: {self.pending[key]})")
            return
        print(f"{'PASS' if ok else 'FAIL'} {key}: {detail}")
        if not ok:
            self.failures += 1
        if ok and key in self.pending:
            print(f"FAIL {key}: passes, so its row must leave the pending list")
            self.failures += 1

    def fail(self, key, detail):
        self.item(key, False, detail)

    def finish(self):
        for key in sorted(set(self.pending) - self.seen):
            if self.possible(key):
                print(f"NOTE pending: {key} was not judged in this run")
            else:
                self.failures += 1
                print(f"FAIL pending: {key} names no item of this check")
        print(f"{self.name}: {self.failures} failures")
        sys.exit(1 if self.failures else 0)
