RESERVE_SHARE = 0.25


class AreaBudget:
    def __init__(self, limit_um2, spent_um2=0.0):
        self.limit_um2 = float(limit_um2)
        self.spent_um2 = float(spent_um2)
        self.last_round = False

    def open_round(self, round_index, max_rounds):
        self.last_round = round_index >= max_rounds

    def ceiling(self, last_round=None):
        last = self.last_round if last_round is None else last_round
        return self.limit_um2 if last else self.limit_um2 * (1.0 - RESERVE_SHARE)

    def remaining(self, last_round=None):
        return self.ceiling(last_round) - self.spent_um2

    def can_spend(self, area_um2, round_index=None, max_rounds=None, last_round=None):
        if last_round is None and round_index is not None and max_rounds is not None:
            last_round = round_index >= max_rounds
        if area_um2 <= 0:
            return True
        return self.spent_um2 + area_um2 <= self.ceiling(last_round) + 1e-9

    def spend(self, area_um2):
        self.spent_um2 += float(area_um2)
        return self.spent_um2
