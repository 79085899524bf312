# ---------------------------------------------------------------
# check_report.py  PASS and MISS lines of the project's checks
# ---------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, ok, text):
        print(f"{'PASS' if ok else 'MISS'} {name}: {text}")
        self.misses += not ok


def read_pending(path):
    """The project's own keys of the pending list, the first word of each row without a colon."""
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.add(words[0])
    return keys
