// Solver reference for the unit tests
#include <math.h>
#include <stdint.h>
#include <stdlib.h>
#include <string.h>

#ifdef __cplusplus
extern "C" {
#endif

#define SIZE 32
#define BANKS 4
#define WORDS 256
#define CANONICAL_NAN 0x7FC00000u
#define SIGN 0x80000000u
#define ONE 0x3F800000u
#define TWO 0x40000000u

typedef struct {
    uint32_t re;
    uint32_t im;
} complex32;

static uint32_t bits_of(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

static float float_of(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static int is_nan(uint32_t x)
{
    return (x & 0x7F800000u) == 0x7F800000u && (x & 0x007FFFFFu) != 0;
}

static uint32_t flush(uint32_t x)
{
    return (x & 0x7F800000u) == 0 ? (x & SIGN) : x;
}

// Add with subnormal inputs and outputs taken as zero of their sign.
// A sum of two normal numbers below 2^-126 is exact, so the host's
// subnormal result is the value that the rule replaces.
uint32_t model_fp_add(uint32_t a, uint32_t b)
{
    uint32_t sum;

    if (is_nan(a) || is_nan(b))
        return CANONICAL_NAN;
    sum = bits_of(float_of(flush(a)) + float_of(flush(b)));
    if (is_nan(sum))
        return CANONICAL_NAN;
    if ((sum & 0x7F800000u) == 0)
        return sum & SIGN;
    return sum;
}

// Multiply, rounding the exact double product to 24 bits with an
// unbounded exponent before the range checks.
uint32_t model_fp_mul(uint32_t a, uint32_t b)
{
    uint32_t sign = (a ^ b) & SIGN;
    double product;
    double mantissa;
    double rounded;
    int exponent;

    if (is_nan(a) || is_nan(b))
        return CANONICAL_NAN;
    product = (double)float_of(flush(a)) * (double)float_of(flush(b));
    if (isnan(product))
        return CANONICAL_NAN;
    if (product == 0.0)
        return sign;
    if (isinf(product))
        return sign | 0x7F800000u;
    mantissa = frexp(fabs(product), &exponent);
    rounded = ldexp((double)(float)mantissa, exponent);
    if (rounded < 0x1p-126)
        return sign;
    if (rounded >= 0x1p128)
        return sign | 0x7F800000u;
    return sign | bits_of((float)rounded);
}

static uint32_t subtract(uint32_t a, uint32_t b)
{
    return model_fp_add(a, b ^ SIGN);
}

uint32_t model_fp_recip(uint32_t divisor)
{
    uint32_t exponent = (divisor >> 23) & 0xFF;
    uint32_t index = (divisor >> 16) & 0x7F;
    uint32_t denominator = 257 + 2 * index;
    uint32_t entry = (262144 + denominator) / (2 * denominator) - 256;
    uint32_t estimate = 0;
    int step;

    if (exponent <= 252)
        estimate = ((253 - exponent) << 23) | (entry << 15);
    for (step = 0; step < 2; step++) {
        uint32_t error = model_fp_mul(divisor, estimate);
        uint32_t correction = subtract(TWO, error);
        estimate = model_fp_mul(estimate, correction);
    }
    return estimate;
}

// Case state
static uint64_t initial_image[BANKS][WORDS];
static uint64_t expected_image[BANKS][WORDS];
static int checked_image[BANKS][WORDS];
static uint32_t case_lambda;
static int case_pivot_error;
static int case_pivot_index;
static uint64_t random_state;

static uint32_t next_random(void)
{
    random_state = random_state * 6364136223846793005ull + 1442695040888963407ull;
    return (uint32_t)(random_state >> 32);
}

static double uniform(void)
{
    return (double)next_random() / 2147483648.0 - 1.0;
}

static uint64_t pack(complex32 value)
{
    return ((uint64_t)value.im << 32) | value.re;
}

static int bank_of(int row)
{
    return row % 4;
}

static int element_address(int row, int column)
{
    return 32 * (row / 4) + column;
}

static int pivot_good(uint32_t d)
{
    uint32_t exponent = (d >> 23) & 0xFF;
    return (d & SIGN) == 0 && exponent != 0 && exponent != 0xFF;
}

// Run the plan's sequence on A (lower triangle) and r.
static void solve(complex32 matrix[SIZE][SIZE], const complex32 rhs[SIZE])
{
    complex32 v[SIZE];
    complex32 y[SIZE];
    uint32_t reciprocal[SIZE];
    int i, j, k;

    for (i = 0; i < SIZE; i++)
        matrix[i][i].re = model_fp_add(matrix[i][i].re, case_lambda);

    case_pivot_error = 0;
    case_pivot_index = 0;
    for (k = 0; k < SIZE; k++) {
        uint32_t d = matrix[k][k].re;
        uint32_t s;

        if (!pivot_good(d)) {
            case_pivot_error = 1;
            case_pivot_index = k;
            return;
        }
        s = model_fp_recip(d);
        reciprocal[k] = s;
        for (i = k + 1; i < SIZE; i++) {
            v[i] = matrix[i][k];
            matrix[i][k].re = model_fp_mul(v[i].re, s);
            matrix[i][k].im = model_fp_mul(v[i].im, s);
        }
        for (j = k + 1; j < SIZE; j++) {
            for (i = j; i < SIZE; i++) {
                complex32 l = matrix[i][k];
                uint32_t pr = model_fp_add(model_fp_mul(l.re, v[j].re), model_fp_mul(l.im, v[j].im));
                uint32_t pi = subtract(model_fp_mul(l.im, v[j].re), model_fp_mul(l.re, v[j].im));

                matrix[i][j].re = subtract(matrix[i][j].re, pr);
                if (i != j)
                    matrix[i][j].im = subtract(matrix[i][j].im, pi);
            }
        }
    }

    for (i = 0; i < SIZE; i++)
        y[i] = rhs[i];
    for (k = 0; k < SIZE; k++) {
        for (i = k + 1; i < SIZE; i++) {
            complex32 l = matrix[i][k];
            uint32_t qr = subtract(model_fp_mul(l.re, y[k].re), model_fp_mul(l.im, y[k].im));
            uint32_t qi = model_fp_add(model_fp_mul(l.re, y[k].im), model_fp_mul(l.im, y[k].re));

            y[i].re = subtract(y[i].re, qr);
            y[i].im = subtract(y[i].im, qi);
        }
    }
    for (i = 0; i < SIZE; i++) {
        y[i].re = model_fp_mul(y[i].re, reciprocal[i]);
        y[i].im = model_fp_mul(y[i].im, reciprocal[i]);
    }
    for (k = SIZE - 1; k >= 0; k--) {
        for (i = 0; i < k; i++) {
            complex32 l = matrix[k][i];
            uint32_t qr = model_fp_add(model_fp_mul(l.re, y[k].re), model_fp_mul(l.im, y[k].im));
            uint32_t qi = subtract(model_fp_mul(l.re, y[k].im), model_fp_mul(l.im, y[k].re));

            y[i].re = subtract(y[i].re, qr);
            y[i].im = subtract(y[i].im, qi);
        }
    }

    // Record the results where the memory map puts them
    for (i = 0; i < SIZE; i++) {
        complex32 diagonal = {matrix[i][i].re, 0};
        complex32 inverse = {reciprocal[i], 0};

        for (j = 0; j < i; j++)
            expected_image[bank_of(i)][element_address(i, j)] = pack(matrix[i][j]);
        expected_image[bank_of(i)][element_address(i, i)] = pack(diagonal);
        expected_image[bank_of(i)][16 + i / 4] = pack(y[i]);
        expected_image[bank_of(i)][24 + i / 4] = pack(inverse);
    }
}

// Case kinds: 0 random Gram matrix, 1 indefinite at a chosen column,
// 2 NaN regularization, 3 small integers with exact cancellation,
// 4 columns scaled over a wide exponent range, 5 one pivot at 2^126 or
// more (seed +0), 6 infinite regularization.
void model_build(int kind, int seed)
{
    static complex32 matrix[SIZE][SIZE];
    complex32 rhs[SIZE];
    double basis_re[64][SIZE];
    double basis_im[64][SIZE];
    double target_re[64];
    double target_im[64];
    double scale[SIZE];
    int bank, address, i, j, n;

    random_state = 0x9E3779B97F4A7C15ull ^ ((uint64_t)(unsigned)seed << 17) ^ (uint64_t)kind;
    next_random();

    // Fill every word with old contents
    for (bank = 0; bank < BANKS; bank++) {
        for (address = 0; address < WORDS; address++) {
            uint64_t word = ((uint64_t)next_random() << 32) | next_random();
            initial_image[bank][address] = word;
            expected_image[bank][address] = word;
            checked_image[bank][address] = 1;
        }
    }

    for (j = 0; j < SIZE; j++) {
        scale[j] = 1.0;
        if (kind == 4)
            scale[j] = ldexp(1.0, (int)(next_random() % 100) - 62);
        else if (kind == 5 && j == 7)
            scale[j] = 0x1p61;
        else if (kind != 3)
            scale[j] = ldexp(1.0, (int)(next_random() % 8));
    }
    for (n = 0; n < 64; n++) {
        for (j = 0; j < SIZE; j++) {
            if (kind == 3) {
                basis_re[n][j] = (double)((int)(next_random() % 5) - 2);
                basis_im[n][j] = (double)((int)(next_random() % 5) - 2);
            } else {
                basis_re[n][j] = uniform() * scale[j];
                basis_im[n][j] = uniform() * scale[j];
            }
        }
        target_re[n] = kind == 3 ? (double)((int)(next_random() % 7) - 3) : uniform();
        target_im[n] = kind == 3 ? (double)((int)(next_random() % 7) - 3) : uniform();
    }

    // Form G = X^H X and r = X^H t, then round to FP32
    for (i = 0; i < SIZE; i++) {
        for (j = 0; j <= i; j++) {
            double re = 0.0;
            double im = 0.0;
            for (n = 0; n < 64; n++) {
                re += basis_re[n][i] * basis_re[n][j] + basis_im[n][i] * basis_im[n][j];
                im += basis_re[n][i] * basis_im[n][j] - basis_im[n][i] * basis_re[n][j];
            }
            matrix[i][j].re = bits_of((float)re);
            matrix[i][j].im = i == j ? 0 : bits_of((float)im);
        }
        {
            double re = 0.0;
            double im = 0.0;
            for (n = 0; n < 64; n++) {
                re += basis_re[n][i] * target_re[n] + basis_im[n][i] * target_im[n];
                im += basis_re[n][i] * target_im[n] - basis_im[n][i] * target_re[n];
            }
            rhs[i].re = bits_of((float)re);
            rhs[i].im = bits_of((float)im);
        }
    }

    case_lambda = bits_of(0.001f);
    if (kind == 1) {
        int column = 3 + (int)(next_random() % 28);
        matrix[column][column].re ^= SIGN;
    }
    if (kind == 2)
        case_lambda = CANONICAL_NAN | 0x1234u;
    if (kind == 3)
        case_lambda = 0;
    if (kind == 4)
        case_lambda = bits_of(ldexp(1.0f, -100));
    if (kind == 6)
        case_lambda = 0x7F800000u;

    // Lay the inputs out as the fill unit leaves them
    for (i = 0; i < SIZE; i++) {
        for (j = 0; j <= i; j++)
            initial_image[bank_of(i)][element_address(i, j)] = pack(matrix[i][j]);
        initial_image[bank_of(i)][8 + i / 4] = pack(rhs[i]);
    }
    memcpy(expected_image, initial_image, sizeof expected_image);

    solve(matrix, rhs);

    // After a bad pivot only the coefficients are specified
    if (case_pivot_error) {
        for (bank = 0; bank < BANKS; bank++)
            for (address = 0; address < WORDS; address++)
                checked_image[bank][address] = address >= 16 && address < 24;
    }
}

uint64_t model_initial(int bank, int address)
{
    return initial_image[bank & 3][address & 255];
}

uint64_t model_expected(int bank, int address)
{
    return expected_image[bank & 3][address & 255];
}

int model_checked(int bank, int address)
{
    return checked_image[bank & 3][address & 255];
}

uint32_t model_lambda(void)
{
    return case_lambda;
}

int model_pivot_error(void)
{
    return case_pivot_error;
}

int model_pivot_index(void)
{
    return case_pivot_index;
}

#ifdef __cplusplus
}
#endif
