/* Exhaustive range of y in the envelope CORDIC stages */

#include <stdio.h>
#include <stdlib.h>

#define STAGES 5

/* Count the bits of a two's complement field that holds low to high */
static int signed_width(long low, long high)
{
  int width = 1;
  while (low < -(1L << (width - 1)) || high > (1L << (width - 1)) - 1) {
    width++;
  }
  return width;
}

int main(int argc, char **argv)
{
  long low[STAGES];
  long high[STAGES];
  long x_high = 0;
  int failed = 0;

  if (argc != STAGES + 1) {
    printf("usage: cordic_bounds WIDTH0 WIDTH1 WIDTH2 WIDTH3 WIDTH4\n");
    return 2;
  }
  for (int stage = 0; stage < STAGES; stage++) {
    low[stage] = 0;
    high[stage] = 0;
  }

  /* Run every pre-rotated pair through the ten micro-rotations */
  printf("bounds: all %ld pairs of |I| and |Q|\n", 32769L * 32769L);
  #pragma omp parallel for schedule(dynamic, 64) reduction(min:low[:STAGES]) reduction(max:high[:STAGES], x_high)
  for (int magnitude_i = 0; magnitude_i <= 32768; magnitude_i++) {
    for (int magnitude_q = 0; magnitude_q <= 32768; magnitude_q++) {
      long x = magnitude_i;
      long y = magnitude_q;
      for (int step = 0; step < 10; step++) {
        int stage = step / 2;
        long x_next;
        if (y < low[stage]) low[stage] = y;
        if (y > high[stage]) high[stage] = y;
        if (y >= 0) {
          x_next = x + (y >> step);
          y = y - (x >> step);
        } else {
          x_next = x - (y >> step);
          y = y + (x >> step);
        }
        x = x_next;
        if (y < low[stage]) low[stage] = y;
        if (y > high[stage]) high[stage] = y;
        if (x > x_high) x_high = x;
      }
    }
  }

  /* Compare with the widths in the RTL */
  for (int stage = 0; stage < STAGES; stage++) {
    int needed = signed_width(low[stage], high[stage]);
    int given = atoi(argv[stage + 1]);
    printf("bounds: stage %d, y from %ld to %ld, needs %d bits, RTL has %d\n", stage, low[stage], high[stage], needed, given);
    if (given < needed) {
      failed = 1;
    }
  }
  printf("bounds: x reaches %ld, needs %d bits\n", x_high, signed_width(0, x_high));
  if (signed_width(0, x_high) > 18) {
    failed = 1;
  }
  printf(failed ? "FAIL\n" : "PASS\n");
  return failed;
}
