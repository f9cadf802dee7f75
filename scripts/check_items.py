# ------------------------------------------------------------------------------
# check_items.py
# Pass and fail tally of the own checks
# ------------------------------------------------------------------------------


class Items:
    def __init__(self, check, width=12):
        self.check = check
        self.width = width
        self.total = 0
        self.failed = 0

    def add(self, passed, name, text):
        self.total += 1
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {name:<{self.width}} {text}")

    # A check that judged nothing fails.
    def finish(self):
        if self.failed or not self.total:
            print(f"{self.check} FAIL: {self.failed} of {self.total} items")
            return 1
        print(f"{self.check} PASS: {self.total} items")
        return 0
