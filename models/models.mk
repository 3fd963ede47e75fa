# Ordering models, run outside CI
.PHONY: model
model:
	bash models/run_models.sh
