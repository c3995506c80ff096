// Range of the pivot reciprocal

#include <inttypes.h>
#include <stdio.h>

#include "fp32.h"

int main(void)
{
    uint64_t high_fraction = 0;
    uint32_t largest = 0;
    uint32_t largest_pivot = 0;

    // Walk every positive normal pivot, each of which passes the pivot test
    for (uint32_t exponent = 1; exponent < 255; exponent++) {
        for (uint32_t fraction = 0; fraction < (1u << 23); fraction++) {
            uint32_t pivot = (exponent << 23) | fraction;
            uint32_t reciprocal = fp32_recip(pivot);
            uint32_t field = (reciprocal >> 23) & 0xFF;

            if (field >= 253 && (reciprocal & 0x7FFFFF) != 0)
                high_fraction++;
            if ((reciprocal & 0x7FFFFFFF) > largest) {
                largest = reciprocal & 0x7FFFFFFF;
                largest_pivot = pivot;
            }
        }
        if (exponent % 32 == 0) {
            printf("recip_range: pivot exponent field %" PRIu32 " of 254\n", exponent);
            fflush(stdout);
        }
    }

    printf("recip_range: largest reciprocal %08" PRIx32 " for pivot %08" PRIx32 "\n", largest, largest_pivot);
    printf("recip_range: reciprocals with exponent field 253 or 254 and a nonzero fraction: %" PRIu64 "\n", high_fraction);
    return 0;
}
