# scripted ECO on a variant's routed database
