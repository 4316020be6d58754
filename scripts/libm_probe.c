// ===========================================================================
// libm_probe.c : hash of math library results over fixed arguments
// ===========================================================================

// gcc -O2 -o libm_probe scripts/libm_probe.c -lm && ./libm_probe
// GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA ./libm_probe

#include <math.h>
#include <stdio.h>
#include <stdint.h>
#include <string.h>
int main(void) {
  uint64_t s = 88172645463325252ull, h = 1469598103934665603ull;
  for (int i = 0; i < 2000000; i++) {
    s ^= s << 13; s ^= s >> 7; s ^= s << 17;
    double x = (double)(s >> 11) / 9007199254740992.0 * 40.0 - 20.0;
    double r[6] = {exp(x), log(fabs(x) + 1e-3), pow(fabs(x) + 0.5, 1.37), sin(x), atan(x), expf((float)x)};
    for (int k = 0; k < 6; k++) { uint64_t b; memcpy(&b, &r[k], 8); h = (h ^ b) * 1099511628211ull; }
  }
  printf("%016llx\n", (unsigned long long)h);
  return 0;
}
