/* FP32 arithmetic in integer software */
#ifndef FP32_H
#define FP32_H

#include <stdint.h>

#define FP32_NAN 0x7FC00000u
#define FP32_TWO 0x40000000u

uint32_t fp32_add(uint32_t a, uint32_t b);
uint32_t fp32_sub(uint32_t a, uint32_t b);
uint32_t fp32_mul(uint32_t a, uint32_t b);
uint32_t fp32_from_int48(int64_t value);
uint32_t fp32_recip(uint32_t d);
uint32_t fp32_recip_seed(uint32_t d);
int fp32_is_positive_finite(uint32_t a);
int recip_table(int index);

#endif
