// ============================================================================
// schedule_game.cpp     Worst-case store reads of one trace unit
// ============================================================================

#include <algorithm>
#include <cstdio>
#include <vector>

namespace {

// Unit states: 0 absent, 1 + 2f + b ready for bank b, 5 + f just read;
// f is set once the unit has read in the current slot.
constexpr int kAbsent = 0;
constexpr int kStates = 7;
constexpr int kInfinity = 1 << 28;
constexpr int kCycleLimit = 4000;

int ready(int bank, int flag) { return 1 + 2 * flag + bank; }
int busy(int flag) { return 5 + flag; }
bool is_ready(int u) { return u >= 1 && u <= 4; }
int bank_of(int u) { return (u - 1) & 1; }
int flag_of(int u) { return is_ready(u) ? (u - 1) >> 1 : u - 5; }

struct Older {
  int start;  // first cycle in which it may read; <= 0 when active already
  int pause;  // before this cycle it may also leave a read untaken
  int end;    // from this cycle on it reads no more
};

struct Query {
  int reads;
  int phase;
  int any_slots;  // slots run or not at will; else every slot runs
  int count;
  Older older[2];
};

// Next states of a unit in the cycle after one in which it was granted a
// read or not.
void advance(int unit, bool granted, bool new_slot, std::vector<int>& out) {
  out.clear();
  if (unit == kAbsent) {
    out.push_back(kAbsent);
  } else if (is_ready(unit)) {
    if (granted) out.push_back(busy(new_slot ? 0 : 1));
    else out.push_back(ready(bank_of(unit), new_slot ? 0 : flag_of(unit)));
  } else {
    int flag = new_slot ? 0 : flag_of(unit);
    out.push_back(ready(0, flag));
    out.push_back(ready(1, flag));
  }
}

// Worst cycle of the unit's last read, counted from its first cycle in WAIT
// (cycle 0, of phase q.phase). -1 when it can starve.
int solve(const Query& q) {
  const int count = 8 * kStates * kStates * kStates;
  auto encode = [](int run, int t, int a, int b) { return ((run * kStates + t) * kStates + a) * kStates + b; };
  std::vector<int> cur(count, kInfinity), nxt(count, kInfinity);

  // run = 4 parity + 2 previous + current: the parity of the diagonal that
  // a run of the current slot writes, whether the previous slot ran.
  for (int run = 0; run < 8; ++run) {
    if (!q.any_slots && (run & 3) != 3) continue;
    for (int bank = 0; bank < 2; ++bank)
      for (int a = 0; a < kStates; ++a)
        for (int b = 0; b < kStates; ++b) {
          int units[2] = {a, b};
          bool ok = true;
          for (int k = 0; k < 2; ++k) {
            bool active = k < q.count && q.older[k].start <= 0 && q.older[k].end > 0;
            if (!active && units[k] != kAbsent) ok = false;
          }
          if (ok) cur[encode(run, ready(bank, 0), a, b)] = 0;
        }
  }

  std::vector<int> tagged_next, first_next, second_next;
  for (int cycle = 0; cycle < kCycleLimit; ++cycle) {
    int phase = (q.phase + cycle) & 3;
    bool new_slot = phase == 3;
    bool finished_all = true;
    std::fill(nxt.begin(), nxt.end(), kInfinity);
    for (int index = 0; index < count; ++index) {
      int steps = cur[index];
      if (steps >= kInfinity) continue;
      int b = index % kStates;
      int a = (index / kStates) % kStates;
      int t = (index / (kStates * kStates)) % kStates;
      int run = index / (kStates * kStates * kStates);
      int parity = run >> 2, previous = (run >> 1) & 1, current = run & 1;

      bool written[2] = {false, false};
      if (phase == 0 && previous) written[1 - parity] = true;
      if (phase == 2 && current) written[parity] = true;
      if (phase == 3 && current) written[1 - parity] = true;

      // Older units: 0 read when eligible, 1 leave the read (in a pause),
      // 2 end.
      int units[2] = {a, b};
      for (int choice0 = 0; choice0 < 3; ++choice0)
        for (int choice1 = 0; choice1 < 3; ++choice1) {
          int choice[2] = {choice0, choice1};
          bool valid = true, port = false, granted[2] = {false, false};
          for (int k = 0; k < 2; ++k) {
            int unit = units[k];
            if (unit == kAbsent) { valid = valid && choice[k] == 0; continue; }
            if (choice[k] == 1 && !(is_ready(unit) && cycle < q.older[k].pause)) valid = false;
            if (choice[k] == 0 && is_ready(unit) && !flag_of(unit) && !written[bank_of(unit)] && !port) {
              granted[k] = true;
              port = true;
            }
          }
          if (!valid) continue;

          bool tagged_read = is_ready(t) && !flag_of(t) && !written[bank_of(t)] && !port;
          int next_steps = steps + (tagged_read ? 1 : 0);
          if (next_steps >= q.reads) continue;  // this path ends here
          finished_all = false;

          advance(t, tagged_read, new_slot, tagged_next);
          advance(choice[0] == 2 ? kAbsent : a, granted[0], new_slot, first_next);
          advance(choice[1] == 2 ? kAbsent : b, granted[1], new_slot, second_next);
          for (int k = 0; k < 2; ++k) {
            std::vector<int>& list = k == 0 ? first_next : second_next;
            if (k >= q.count || cycle + 1 >= q.older[k].end) list.assign(1, kAbsent);
            else if (cycle + 1 == q.older[k].start) list = {ready(0, 0), ready(1, 0)};
          }

          int runs = (new_slot && q.any_slots) ? 2 : 1;
          for (int option = 0; option < runs; ++option) {
            int next_run = run;
            if (new_slot) {
              int next_parity = current ? 1 - parity : parity;
              int next_current = q.any_slots ? option : 1;
              next_run = next_parity * 4 + current * 2 + next_current;
            }
            for (int x : tagged_next)
              for (int y : first_next)
                for (int z : second_next) {
                  int target = encode(next_run, x, y, z);
                  nxt[target] = std::min(nxt[target], next_steps);
                }
          }
        }
    }
    if (finished_all) return cycle;
    std::swap(cur, nxt);
  }
  return -1;
}

}  // namespace

// Each input line: reads phase any_slots count, then start pause end for
// each older unit. Each output line: the worst cycle of the last read.
int main() {
  Query q;
  while (std::scanf("%d %d %d %d", &q.reads, &q.phase, &q.any_slots, &q.count) == 4) {
    for (int k = 0; k < q.count; ++k)
      if (std::scanf("%d %d %d", &q.older[k].start, &q.older[k].pause, &q.older[k].end) != 3) return 1;
    for (int k = q.count; k < 2; ++k) q.older[k] = {0, 0, 0};
    std::printf("%d\n", solve(q));
    std::fflush(stdout);
  }
  return 0;
}
