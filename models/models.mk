# Ordering models, run outside CI
.PHONY: model model-tools
model-tools:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: model-tools
	bash models/run_models.sh
