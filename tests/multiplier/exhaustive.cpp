#include "Vcarry_save_multiplier.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>

// every a in [first, last) against every signed 17-bit b
int main(int argc, char** argv) {
  if (argc != 3) {
    fprintf(stderr, "usage: %s FIRST LAST\n", argv[0]);
    return 2;
  }
  const long first = atol(argv[1]);
  const long last = atol(argv[2]);
  const uint64_t mask = (1ull << 33) - 1;
  Vcarry_save_multiplier multiplier;
  long errors = 0;
  long checked = 0;
  for (long a = first; a < last; a++) {
    for (long b = -65536; b < 65536; b++) {
      multiplier.a = static_cast<uint16_t>(a);
      multiplier.b = static_cast<uint32_t>(b) & 0x1ffff;
      multiplier.eval();
      const uint64_t got = (static_cast<uint64_t>(multiplier.sum) + multiplier.carry) & mask;
      const uint64_t want = static_cast<uint64_t>(a * b) & mask;
      if (got != want) {
        if (errors < 5) printf("a %ld b %ld: sum + carry 0x%09llx, product 0x%09llx\n", a, b,
                               static_cast<unsigned long long>(got), static_cast<unsigned long long>(want));
        errors++;
      }
      checked++;
    }
  }
  printf("a from %ld to %ld: %ld products, %ld wrong\n", first, last - 1, checked, errors);
  return errors ? 1 : 0;
}
