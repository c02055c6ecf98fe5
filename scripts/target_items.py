# =============================================================================
# target_items.py - result lines of the target checks
# =============================================================================


class Items:
    """One line per item: level, item, measured figure, limit, PASS, FAIL or INFO."""

    def __init__(self):
        self.failures = 0

    def add(self, level, name, measured, limit, ok):
        status = "INFO" if ok is None else "PASS" if ok else "FAIL"
        if ok is False:
            self.failures += 1
        print(f"{level:<12} {name:<48} {measured:<28} {limit:<28} {status}")
        return ok

    def fail(self, level, name, reason):
        if isinstance(reason, OSError) and reason.filename:
            reason = f"cannot read {reason.filename}"
        return self.add(level, name, str(reason), "-", False)

    def status(self):
        return 1 if self.failures else 0
