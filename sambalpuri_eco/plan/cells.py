PIN_FIELDS = ("direction", "capacitance", "max_capacitance", "max_transition", "max_fanout", "function")


def _field(record, name):
    if isinstance(record, dict):
        return record.get(name)
    return getattr(record, name, None)


class CellView:
    """Liberty pins and kinds of a master, whether the library gives pins as records or as mappings."""

    def __init__(self, library, design):
        self.library = library
        self.design = design
        self.cache = {}

    def pins(self, master):
        if master in self.cache:
            return self.cache[master]
        found = {}
        cell = self.library.cells.get(master)
        if cell is not None:
            for name, pin in cell.pins.items():
                entry = {key: _field(pin, key) for key in PIN_FIELDS}
                entry["direction"] = str(entry["direction"] or "").lower()
                found[name] = entry
        else:
            for name, pin in self.design.masters.get(master, {}).get("pins", {}).items():
                if str(pin.get("use", "SIGNAL")).upper() in ("POWER", "GROUND"):
                    continue
                found[name] = {key: None for key in PIN_FIELDS}
                found[name]["direction"] = str(pin.get("direction", "")).lower()
        self.cache[master] = found
        return found

    def direction(self, master, pin):
        entry = self.pins(master).get(pin)
        return entry["direction"] if entry else ""

    def _kind(self, master, name):
        cell = self.library.cells.get(master)
        if cell is None:
            return False
        value = _field(cell, name)
        if isinstance(value, bool):
            return value
        method = getattr(self.library, name, None)
        return bool(method(master)) if callable(method) else False

    def is_buffer(self, master):
        return self._kind(master, "is_buffer")

    def is_delay(self, master):
        return self._kind(master, "is_delay")

    def family(self, master, dont_use=()):
        try:
            return list(self.library.family(master, dont_use))
        except TypeError:
            return list(self.library.family(master))
