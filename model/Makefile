# Reference model checks and the convergence study

PYTHON ?= python3
JOBS ?= 4

# One BLAS thread per worker, the study runs its own processes
export OMP_NUM_THREADS := 1
export OPENBLAS_NUM_THREADS := 1
export MKL_NUM_THREADS := 1

.PHONY: selftest convergence

selftest:
	$(PYTHON) selftest.py

convergence:
	$(PYTHON) convergence.py --jobs $(JOBS)
