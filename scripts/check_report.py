# ---------------------------------------------------------------
# check_report.py  PASS and MISS lines of the project's checks
# ---------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, ok, text):
        print(f"{'PASS' if ok else 'MISS'} {name}: {text}")
        self.misses += not ok
