/* DPDA reference model */
#ifndef DPDA_MODEL_H
#define DPDA_MODEL_H

#include <stdint.h>

#define SAMPLES 2048
#define WINDOW_START 7
#define BRANCHES 4
#define TAPS 8
#define SIZE 32
#define CORRELATIONS 154
#define TRIANGLE 528
#define STREAM_T 4

struct stream {
    int16_t i[SAMPLES];
    int16_t q[SAMPLES];
};

struct job {
    int a;
    int b;
    int lag;
};

struct capture {
    uint16_t skip_fb;
    uint16_t skip_pd;
    uint32_t lambda;
    struct stream x;
    struct stream t;
};

struct result {
    struct stream u[BRANCHES];
    int64_t corr_re[CORRELATIONS];
    int64_t corr_im[CORRELATIONS];
    int64_t fill_re[SIZE][SIZE];
    int64_t fill_im[SIZE][SIZE];
    uint32_t gram_re[SIZE][SIZE];
    uint32_t gram_im[SIZE][SIZE];
    uint32_t a_re[SIZE][SIZE];
    uint32_t a_im[SIZE][SIZE];
    uint32_t r_re[SIZE];
    uint32_t r_im[SIZE];
    uint32_t c_re[SIZE];
    uint32_t c_im[SIZE];
    uint32_t recip[SIZE];
    int pivot_error;
    int pivot_index;
    uint32_t pivot_value;
};

const struct job *correlation_jobs(void);
void model_basis(const struct stream *x, struct stream u[BRANCHES]);
void model_correlations(const struct stream u[BRANCHES], const struct stream *t,
                        int64_t re[CORRELATIONS], int64_t im[CORRELATIONS]);
void model_fill(struct result *result);
int model_check_fill(const struct result *result);
void model_solve(uint32_t lambda, struct result *result);
void model_run(const struct capture *capture, struct result *result);
uint32_t sample_word(const struct stream *s, int n);
uint64_t ht_word(const struct stream u[BRANCHES], int branch, int index);

#endif
